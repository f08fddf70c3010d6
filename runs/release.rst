Release 1.0
===========

``make signoff`` ran on a clean checkout of commit 81296e8, in a folder of its
own with an empty ``build/``, in 43 minutes 34 seconds. It rebuilt synthesis,
layout, GDS, the hand-off views and the power table. Its synthesized netlist
and its routed DEF, netlist and SPEF equal those of run F byte for byte, and
so do the LEF and both timing models. Every view check passed:

.. code-block:: text

   check_gds: PASS
   check_lef: PASS
   check_liberty: PASS
   check_netlist: PASS
   check_netlist: PASS
   views: build/views/batten_mrc.gds build/views/batten_mrc.lef build/views/batten_mrc_ss.lib
     build/views/batten_mrc_ff.lib build/views/batten_mrc.v build/views/batten_mrc.spef
     build/views/batten_mrc_func.sdc build/views/batten_mrc_shift.sdc build/views/pt_pin_order.txt
     written and checked

The sign-off command compared the rebuilt pin order and power table with the
committed ones and its figures with runs/signoff.csv:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed
   PASS  slack        36 of 36 items passed, 308 s
   PASS  lvs          7 of 7 items passed, 482 s
   PASS  routing      6 of 6 items passed, 587 s
   PASS  drc          3 of 3 items passed, 908 s
   PASS  mutants      2 of 2 items passed, 923 s
   PASS  ir           2 of 2 items passed, 1022 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS batten_mrc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock is not applicable there only because the clean checkout has no
locked copy beside it to compare with; the run with the record compared it
and passed.

The project's own checks in the same build, on the routed netlist with its
parasitics:

.. code-block:: text

   power_ratios: FAIL, tworead at 87.3% of full load, above 65%
   gated_share: PASS, 99.6% of the own flip-flops are gated (at least 90%)
   vt_share: PASS, 4.8% of the standard cells are SLVT (at most 25%)
   reset_xcheck: PASS on the rtl
   reset_xcheck: PASS on the netlist
   scan_chains: PASS
   SCAN PASS 9 chains flushed together in 3041 shifts
   scan_shift: PASS
   signoff: failed: checks

The build fails on the two-read power ratio alone, which stands in
signoff/pending with its three attempts (runs/power.rst), so release 1.0 is
not signed off. The GDS differs from run F's in 1,218 bytes, the time stamps
of its structures, and KLayout's layout comparison finds the two identical.

Continuous integration (``.ci/run`` in a fresh clone of the same commit, with
an empty environment and ``HOME``) passed in 7 minutes.
