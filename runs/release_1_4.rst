Release 1.4
===========

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, from the sign-off
command's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``
of its output folder) in the release build below; the sign-off build with the
record, whose record and power table commit 2cd7384 holds, gave the same. Arrival and clock figures are from the
report: the launch clock at the start register's clock pin, the data at the
end pin, and the capture clock at the end register's clock pin, one period
later for setup.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Start
     - End
     - What it is
   * - functional, SS, setup
     - +32.1 ps
     - ``u_combiner/s_weight[0]``
     - ``u_combiner/d1_partial[9]``, D
     - division steps 1 and 2 of the combiner, 37 cells from the weight sum
       into the first division stage; launch clock 232.9 ps, data at
       1,142.4 ps, capture clock at 1,197.0 ps with 30 ps of uncertainty
   * - functional, SS, hold
     - +24.0 ps
     - ``u_combiner/u_serializer/occupied[0]``
     - ``u_pass/weight[1].u_weight/weight_7[20]``, SI
     - a scan link between the combiner's serializer and a weight lane, 8
       cells
   * - functional, FF, setup
     - +264.3 ps
     - ``s_axis_tuser[2]``
     - ``u_input/s_axis_tready``, D
     - the sample input's budget of 500 ps into the ready register, through
       its HB3 port buffer
   * - functional, FF, hold
     - +6.6 ps
     - ``u_pass/scanner[0].u_scan/base_part[61]``
     - ``u_pass/scanner[0].u_scan/base_part[80]``, SI
     - a scan link inside defect scanner 0, 8 cells; launch clock 118.9 ps,
       capture clock 145.2 ps
   * - shift, SS, setup
     - +818.7 ps
     - ``u_register_port/u_front/held_wdata[25]``
     - ``u_register_port/u_core/acc_wdata[25]``, D
     - the register port's held write data into the core, bounded by its
       maximum delay of 1.000 ns (one core period, the crossing's bound)
   * - shift, SS, hold
     - +24.0 ps
     - ``u_combiner/u_serializer/occupied[0]``
     - ``u_pass/weight[1].u_weight/weight_7[20]``, SI
     - the same scan link as in the functional mode
   * - shift, FF, setup
     - +907.2 ps
     - ``u_register_port/u_front/held_wdata[25]``
     - ``u_register_port/u_core/acc_wdata[25]``, D
     - the same crossing as at SS
   * - shift, FF, hold
     - +6.6 ps
     - ``u_pass/scanner[0].u_scan/base_part[61]``
     - ``u_pass/scanner[0].u_scan/base_part[80]``, SI
     - the same scan link as in the functional mode

At TT the worst setup is +204.0 ps (``s_axis_tuser[2]`` into
``s_axis_tready``) and the worst hold +14.0 ps (``u_viterbi/dec_valid`` into
``u_viterbi/product_rel[1]``). Hold is timed on the scan inputs in both modes,
and the report's five worst hold ends of each clock at FF are all scan
links between neighbouring flops: +6.6 to +7.5 ps on ``core_clk`` and +7.2
to +8.9 ps on ``fabric_clk``, those in the pass-through's east stage.

Power breakdown at 1.0 GHz
--------------------------

The breakdown of release 1.2 by item, taken again on the release 1.4 layout
by ``make power_breakdown`` in the sign-off build with the record (routed
netlist with its parasitics, TT, each activity run clocked at 1.000 ns). The
first two columns are release 1.2's own layout, which release 1.3 kept, at
900 MHz (runs/recovery_1_2.rst) and at 1.0 GHz (runs/power_1_4_baseline.rst).

.. list-table:: Cells and clock trees by item at TT, full load unless named (mW)
   :header-rows: 1

   * - Item
     - Release 1.2 layout, 900 MHz
     - Release 1.2 layout, 1.0 GHz
     - Release 1.4, 1.0 GHz
     - Release 1.4, two-read
   * - Clock buffers and wires
     - 0.98
     - 1.08
     - 1.12
     - 0.98
   * - Clock gates
     - 0.25
     - 0.27
     - 0.27
     - 0.26
   * - Flop clock pins
     - 2.95
     - 3.27
     - 3.34
     - 2.85
   * - Flop data
     - 1.91
     - 2.13
     - 2.12
     - 1.74
   * - Logic, detector (``u_viterbi``)
     - 2.77
     - 3.00
     - 3.15
     - 3.38
   * - Logic, combiner (``u_combiner``)
     - 1.19
     - 1.18
     - 1.15
     - 0.77
   * - Logic, per-read units (``u_pass``)
     - 0.68
     - 0.68
     - 0.71
     - 0.43
   * - Logic, other units
     - 0.40
     - 0.42
     - 0.42
     - 0.32
   * - Hold buffers
     - 0.02
     - 0.03
     - 0.04
     - 0.04
   * - Other repair buffers
     - 0.96
     - 1.30
     - 1.53
     - 1.38
   * - Spare cells, switching
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Leakage
     - 0.08
     - 0.08
     - 0.11
     - 0.11
   * - Cells and clock trees
     - 12.19
     - 13.44
     - 13.97
     - 12.26

The other repair buffers of release 1.4, 4,112 cells and 1.53 mW at full
load, by the stage that put them in (the first stage DEF that holds each
cell) and the reason that the stage's log gives:

.. list-table::
   :header-rows: 1

   * - Stage
     - Reason
     - Cells
     - Nets
     - Full load (mW)
   * - global placement
     - not recorded: the placer's own repair passes buffer for slew,
       capacitance, fanout and setup alike, and its log counts no violation
     - 2,560
     - 1,224
     - 1.133
   * - global placement
     - port buffers
     - 792
     - 792
     - 0.190
   * - repair after placement
     - design rules (slew, or a limit met too narrowly), not told apart by net
     - 19
     - 18
     - 0.008
   * - repair after the clock tree
     - setup
     - 733
     - 383
     - 0.189
   * - repair after global routing
     - a limit met too narrowly for routing
     - 8
     - 8
     - 0.008

The hold buffers, 207 after the clock tree and 255 after global routing, take
0.017 and 0.022 mW. The nets with the most repair power are again the
outputs of the ``u_viterbi/product_g[0..3]`` registers (``_00338_`` to
``_00341_``), the weight that every branch metric takes: 31 to 104 setup
buffers each after the clock tree, with 262 to 380 loads (0.061 mW), and 14
and 21 placement buffers on the first two (0.018 mW). No stage reports a capacitance, fanout or wire-length
violation, so no buffer is traced to those reasons. Against the release 1.2
layout at 1.0 GHz, the other repair buffers rose by 0.23 mW and the
detector's logic by 0.15 mW. The detector holds 14,200 cells against
13,135, the logic that the setup repair rebuilt included, and the other
repair buffers 4,112 against 3,400.

Release build
-------------

``make signoff`` ran on a clean checkout of commit 63156bf, the release
commit, in a folder of its own beside the locked limits, with an empty
``build/`` and 8 layout threads, in 29.6 minutes. It synthesized 49,937 cells
(8,502 registers, 11,698 um² with the SRAMs; the floorplan check measured
51.9% of the core as synthesized), made the layout to GDS, whose routed DEF
has the MD5 sum of the sign-off build with the record
(``f8e904f56d6d548bd2035932c8bdbeae``), then the views, the power table and
breakdowns, the sign-off command on ``signoff/batten_mrc.toml``, the
project's checks, the scan shift, the stand-alone constraints against the
sign-off run and the hand-off in ``build/handoff``:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  clocks       16 of 16 items passed, 401 s
   PASS  gatesim      24 of 24 items passed, 432 s
   PASS  drc          3 of 3 items passed, 454 s
   PASS  mutants      2 of 2 items passed, 501 s
   PASS  ir           2 of 2 items passed, 590 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS batten_mrc: 30 passed; not applicable: frozen, antenna, levels, faults
   power_ratios: FAIL, tworead at 87.7% of full load, above 65%
   gated_share: PASS, 99.6% of the own flip-flops are gated (at least 90%)
   vt_share: PASS, 10.2% of the standard cells are SLVT (at most 25%)
   reset_xcheck: PASS on the rtl
   reset_xcheck: PASS on the netlist
   release_targets: full-load cell power at TT              13.97 mW  at most 14.2 mW   pass
   release_targets: idle share                                  6.4%  at most 15%       pass
   release_targets: two-read share                             87.7%  65% (power_ratios) not judged
   release_targets: hold buffers                  462 of 55051 cells  at most 1,000     pass
   release_targets: placed cells  54,511 (540 spare, 0 other tie aside)  at most 58,100  pass
   scan_shift: PASS
   port_slack: port slacks, largest difference 0.0030 ps, tolerance 0.5 ps
   handoff: 17 files in build/handoff
   signoff: failed: checks

Ten lines of the sign-off summary are shown; the other 20 checks (size,
structure, placement, grid, design, crossings, macros, equiv, parasitics,
electrical, corners, coverage, lvs, routing, exceptions, constrained, sdc,
rtl, power) passed as well. The goals were the eight of the configuration:
the core period at most 1.000 ns (1.000), setup at SS in the functional mode
at least +15 ps (+32.1), hold at FF at least +3 ps in both modes (+6.6 and
+6.6), placed cells with the 540 spare and tie cells at most 58,640 (55,051),
sector and stream cycles (37,658 and 36,856) and die area (26,886 um²). The
record check compared the 20 recorded figures with runs/signoff.csv, and the
rebuilt check the pin order, the pin table of release 1.1 and the power table
with their committed copies. The
build failed on the project's checks alone, as ``power_ratios`` fails while
its row is open.

The worst paths of this run are those of the table above, to the tenth of a
ps, and its power table equals doc/power_table.rst. The stand-alone
constraints of both modes at SS, TT and FF reproduced the sign-off run's
9,504 port delays exactly and its port slacks within 0.003 ps.

Not run in this build: any timing, DRC or LVS of the views at the level that
places the block, and a rebuild of an earlier release beside the current
lock.
