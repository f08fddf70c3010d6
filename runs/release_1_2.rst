Release 1.2
===========

``make signoff`` ran on a clean checkout of commit eb36fb6, in a folder of its
own beside the locked limits, with an empty ``build/`` and 8 layout threads,
in 66 minutes 44 seconds (343 minutes of processor time). It synthesized the
RTL (48,518 cells) and took the layout to GDS. The routed DEF has the same
MD5 sum as that of the working tree's run ``G1``
(``9360b4c60014ba5c7d357db1d9402f45``), and every figure of the record came
out equal to that run's. It then wrote and checked the hand-off views, built
the power table and the power breakdowns of the three workloads, and ran the
sign-off command on ``signoff/batten_mrc.toml``, which compared the lock, the
record, the goals and the rebuilt pin order, pin table of release 1.1 and
power table:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  slack        36 of 36 items passed, 361 s
   PASS  lvs          7 of 7 items passed, 597 s
   PASS  routing      6 of 6 items passed, 1002 s
   PASS  drc          3 of 3 items passed, 1222 s
           note: 37263 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1233 s
   PASS  ir           2 of 2 items passed, 1390 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: synth_cells=48518 die_area_um2=26886 cell_area_um2=7827.3 power_mw=32.534
     setup_slack_ns=0.046404 hold_slack_ns=0.007306 bench_sector_cycles=37655
     bench_stream_cycles=36856 bench_adapt_loop_cycles=15
   SIGNOFF PASS batten_mrc: 30 passed; not applicable: frozen, antenna, levels, faults

The goals in the same report:

.. code-block:: text

   setup_slack_func_SS_ns  0.046404 (at least 0.03)
   hold_slack_func_FF_ns   0.007306 (at least 0.003)
   hold_slack_shift_FF_ns  0.007306 (at least 0.003)
   placed_cells            53352 (at most 55417)
   die_area_um2            26886 (at most 26900)
   bench_sector_cycles     37655 (at most 37888)
   bench_stream_cycles     36856 (at most 36900)

The project's checks in the same build:

.. code-block:: text

   run                window ns  cells mW  SRAMs mW  pass mW   all mW
   workload        314-42152       12.193     6.274    0.869   19.335
   idle            162-11272        0.749     0.902    0.369    2.020
   tworead         314-41824       10.643     4.505    0.869   16.017
   power_ratios: FAIL, tworead at 87.3% of full load, above 65%
   gated_share: PASS, 99.6% of the own flip-flops are gated (at least 90%)
   vt_share: PASS, 3.3% of the standard cells are SLVT (at most 25%)
   reset_xcheck: PASS on the rtl
   reset_xcheck: PASS on the netlist
   release_targets: full-load cell power at TT                 12.19 mW  at most 11.6 mW    MISSED
   release_targets: two-read share                                87.3%  under 87.4%        pass
   release_targets: hold buffers                     683 of 53359 cells  at most 1000       pass
   release_targets: FAIL, missed: full-load cell power at TT
   scan_chains: 8465 scan flops, 8465 in chains, 34 spare flops left out; 6 synchronizer first stages, none allowed at a chain end
   SCAN PASS 9 chains flushed together in 3056 shifts
   scan_shift: PASS

The stand-alone constraints of both modes at SS, TT and FF were written from
that sign-off run's parasitics and checked against it (``check_sdc`` passed
six times, once for each), and the hand-off was gathered in
``build/handoff``. The build then failed on the project's checks alone, as
the release expects: on ``power_ratios`` (two-read recovery at 87.3%
against 65%) and on ``release_targets`` (full-load cell power at 12.19 mW
against the release goal of 11.6 mW):

.. code-block:: text

   pin_order: 288 bits in order on the west and east edges
   pin_table: 797 pins
   check_gds: PASS
   check_lef: PASS
   budget s_axis in   69 ports on core_clk     500 ps, worst margin  180.3 ps at s_axis_tvalid
   budget m_axis out  50 ports on core_clk     450 ps, worst margin  315.8 ps at m_axis_tdata[9]
   budget pt in      288 ports on fabric_clk  1000 ps, worst margin  823.0 ps at pt_in[287]
   check_liberty: PASS
   check_netlist: PASS
   check_sdc: PASS
   port_slack: port slacks, largest difference 0.0030 ps, tolerance 0.5 ps
   port_slack: PASS
   handoff: 17 files in build/handoff
   signoff: failed: checks

Not run in this build: the extra mutant draws, the idle run's breakdown, and
any use of the spare cells.
