Release 1.1
===========

``make signoff`` ran on a clean checkout of commit 8b76c30, in a folder of its
own with an empty ``build/``, in 2 hours 5 minutes. It first rebuilt release 1.0:
synthesis, layout, GDS, the hand-off views and the power table, whose
synthesized netlist and routed DEF equal those of the working tree byte for
byte. The sign-off command on ``signoff/batten_mrc.toml`` compared the record
and the rebuilt pin order and power table:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  drc          3 of 3 items passed, 920 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS batten_mrc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The project's checks of release 1.0 in the same build:

.. code-block:: text

   power_ratios: FAIL, tworead at 87.3% of full load, above 65%
   gated_share: PASS, 99.6% of the own flip-flops are gated (at least 90%)
   vt_share: PASS, 4.8% of the standard cells are SLVT (at most 25%)
   reset_xcheck: PASS on the rtl
   reset_xcheck: PASS on the netlist
   SCAN PASS 9 chains flushed together in 3041 shifts
   scan_shift: PASS

It then built release 1.1 (``make signoff-eco``). The patched synthesis and the
ECO layout equal those of the working tree byte for byte, and the ECO gave the
same figures as in Release 1.1 ECO:

.. code-block:: text

   eco: 47 new registers and clock gates, 76 changed endpoints
   eco: summary: 542 cells added, 121 removed, 0 resized, 0 moved, 916 nets rerouted

The views of the ECO layout were written and checked, and the sign-off command
on ``signoff/batten_mrc_eco.toml`` compared the record, the rebuilt pin order,
power table and [frozen] exceptions, and the ECO's goals:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 339 s
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  frozen       7 of 7 items passed, 480 s
   PASS  lvs          7 of 7 items passed, 642 s
   PASS  drc          3 of 3 items passed, 1099 s
   PASS  ir           2 of 2 items passed, 1263 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_sector_cycles=37655 bench_stream_cycles=36856 synth_cells=48518
     die_area_um2=26886 power_mw=33.192 setup_slack_ns=0.02601 hold_slack_ns=0.003557
   SIGNOFF PASS batten_mrc_eco: 30 passed; not applicable: lock, antenna, levels, faults

The hand-off, the project's checks, the equivalence and the scan shift of
release 1.1 in the same build:

.. code-block:: text

   eco-handoff: 17 files in build/handoff11
   port_slack: port delays, 9504 compared, largest difference 0.0000 ps
   port_slack: port slacks, largest difference 0.0080 ps, tolerance 0.5 ps
   port_slack: PASS
   power_ratios: FAIL, tworead at 87.4% of full load, above 65%
   gated_share: PASS, 99.6% of the own flip-flops are gated (at least 90%)
   vt_share: PASS, 4.8% of the standard cells are SLVT (at most 25%)
   reset_xcheck: PASS on the rtl
   reset_xcheck: PASS on the netlist
   eco equivalence: verdict: EQUIVALENT (exit 0)
   scan_chains: PASS
   SCAN PASS 9 chains flushed together in 3164 shifts
   scan_shift: PASS
   signoff-eco: failed: checks
   signoff: failed: checks,release 1.1

The equivalence step's prerequisites named the default folder of the release
1.0 parasitics, which a clean build does not have, so the build ran the
timing groups of the release 1.0 sign-off again (slack, electrical and clocks
passed) and then redid the ECO from the same inputs. The redone ECO layout
equals the first byte for byte, and so the sign-off run, the views and the
checks before it stand for it. The build of release 1.1 took about 16
minutes more for this. The sign-off build now passes the same parasitics to
that step (tools/eco.mk, after the release commit).

The build fails on the two-read power ratio alone, in both releases, which
stands in signoff/pending with its three attempts. Release 1.1 is therefore
not signed off. The lock is not applicable in either run only because the
clean checkout has no locked copy beside it; the runs with the record
compared it and passed.

Continuous integration (``.ci/run`` in a fresh clone of the same commit, with
an empty environment and ``HOME``) passed in 9 minutes 51 seconds, with the
lock, design and bench checks of the ECO configuration on the patched copy.
