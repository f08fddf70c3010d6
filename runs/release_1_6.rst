Release 1.6: the five-read derivative at 1.000 ns
=================================================

Release 1.6 closes ``batten_mrc_r5`` at a core period of 1.000 ns (1.0 GHz,
the 4.0 GS/s sample clock divided by four) in the outline, pin table and
pass-through pin order of release 1.5. The four-read block keeps release
1.4's synthesized netlist and routed DEF. The RTL and the testbench are those
of release 1.5; no RTL file changed.

Baseline at 1.000 ns
--------------------

The derivative's design description gives ``core_clk`` a period and target
of 1.000 ns, and its configuration, constraints and build set
``CORE_PERIOD_PS`` to 1000, so every bench, gate-level, mutant and activity
run of the derivative clocks at 1.000 ns. What the constraints derive from
the period moves with it: the core reset and the crossings into the core
clock are bounded by 1,000 ps, and the functional-mode scan port budget, a
quarter of the period, is 250 ps in the constraints and in the derivative's
sign-off configuration. The power scripts refuse a window whose clock does
not rise every 1.000 ns. The drifting-phase runs of the derivative are made
at 0.997 and 1.003 ns beside 1.108 and 1.114 ns, since the part also serves
the 900 MHz drive.

On commit b354cff the sign-off command's function items on the derivative
(``make r5-bench SIGNOFF_JOBS=4``, ``--only
lock,design,bench,coverage,mutants`` in ``build/r5/signoff/bench``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5, 1.111 ns
     - Commit b354cff, 1.000 ns
   * - lock, design, bench
     - passed
     - 3, 14 and 16 of 16 items passed
   * - sector, stream, adaptation loop (cycles)
     - 37,799, 36,856, 15
     - 37,802, 36,856, 15
   * - idle window (ns)
     - 158 to 11,268
     - 148 to 10,148
   * - lines, branches
     - 964 of 964, 488 of 489
     - 964 of 964, 488 of 489
   * - mutants, all and control (survivors)
     - 29 of 30, 17 of 20 (16, 90, 95, 112)
     - 29 of 30, 17 of 20 (16, 90, 95, 112)
   * - ABORTs of the ``stream_errors`` sweep that met a registered beat
     - 25 of 40
     - 34 of 40

Synthesis at 1.000 ns
---------------------

The floorplan check holds the synthesized cells and the SRAM outlines to
52.5% of the fixed core, 14,883 um² of 28,349 um². Release 1.5 started at
14,840 um², so 43 um² of growth remained. Synthesis was run at 1.000 ns with
the four-read block's price on SLVT cells and with lower prices, each on the
same RTL and constraints (``SYNTH_LEAK_PRICE``; eight threads). Area is the
synthesis report's, with the ten SRAMs at their Liberty area; the start is
the same cells with the SRAM outlines (702.24 um² each) over the core; slack
is synthesis's own estimate of the layout.

.. list-table:: Synthesis of the derivative at 1.000 ns by SLVT price
   :header-rows: 1

   * - SLVT price
     - Cells
     - Area um²
     - SLVT cells
     - Start
     - Estimated slack
   * - 0.3 (four-read block's)
     - 58,225
     - 14,891.5
     - 2,564 (4.4%)
     - 53.03%
     - +13 ps
   * - 0.1
     - 57,787
     - 14,854.1
     - 8,492 (14.7%)
     - 52.90%
     - +24 ps
   * - 0.04
     - 56,836
     - 14,735.6
     - 10,732 (18.9%)
     - 52.48%
     - +16 ps
   * - 0.02
     - 56,773
     - 14,757.9
     - 13,120 (23.1%)
     - 52.56%
     - +19 ps
   * - 0.0
     - 57,209
     - 14,793.1
     - 16,352 (28.6%)
     - 52.69%
     - +23 ps
   * - release 1.5, 1.111 ns, price 0.3
     - 56,073
     - 14,697.1
     - 
     - 52.3%
     - +1 ps

At the four-read price synthesis meets 1.000 ns by larger cells and starts
at 53.0%, which the floorplan check fails, as the plan review foresaw. The
price of 0.04 closes the same paths with SLVT twins of the same footprint:
its cells are 38.8 um² larger than release 1.5's, within the 43 um², and the
floorplan check of the placed run reads 52.4%. The lower prices take more
SLVT and grow again, and 0.1 lies between. The derivative's build sets
``SYNTH_LEAK_PRICE=0.04``; the four-read block keeps 0.3, and its netlist is
release 1.4's (``make netlist-check``, MD5 757aefdc). Neither RTL area
recovery nor upsizing left to the layout's repair was needed.

Against release 1.5 the detector (``mrc_viterbi``) grew from 1,900.1 to
1,932.2 um², the defect scanners from 2,459.3 to 2,451.6 um² (less), the
weight units from 619.7 to 625.1, and the pass from 437.5 to 456.2
(``build/r5/flow/synth/units.txt``).

First report by class, run R6-1
-------------------------------

Run R6-1 took the synthesized netlist of commit b354cff through placement
and the clock tree with the derivative's settings of release 1.5
(``make r5-cts``), and the class report ran on ``3_place.odb`` with ideal
clocks and on ``4_cts.odb`` with propagated clocks (``make
r5-timing-classes``), both at SS with the functional constraints, scan
flip-flops, clock gates, 5% derates and the 30 ps setup uncertainty in.
Placement runs no timing repair; the clock-tree stage repairs setup and hold
after the tree is built (``flow/clock_tree_done.tcl``), so the two columns
are before and after that repair.

.. list-table:: Setup at SS by class in run R6-1: worst slack ps, total negative slack ps, failing endpoints
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
   * - add-compare-select loop
     - +75.3, 0, 0 of 576
     - +78.2, 0, 0 of 587
   * - branch metrics and whitening
     - -95.4, -10,908.2, 267 of 654
     - +28.2, 0, 0 of 644
   * - combiner division and result ring
     - -113.1, -773.0, 25 of 398
     - +49.5, 0, 0 of 208
   * - weight and scale units
     - -25.7, -39.8, 5 of 1,986
     - +33.4, 0, 0 of 1,029
   * - defect scanners
     - -18.3, -219.5, 26 of 3,390
     - +34.4, 0, 0 of 3,390
   * - clock-gate enables
     - +237.6, 0, 0 of 160
     - +151.1, 0, 0 of 160
   * - SRAM inputs
     - +218.0, 0, 0 of 660
     - +196.2, 0, 0 of 660
   * - SRAM read data (no endpoint of its own)
     - +457.6
     - +507.7
   * - ports
     - +63.5, 0, 0 of 847
     - +66.1, 0, 0 of 847
   * - pipeline advance and clear
     - +119.5, 0, 0 of 1,344
     - +180.8, 0, 0 of 2,490
   * - control and registers
     - +183.1, 0, 0 of 724
     - +147.2, 0, 0 of 724
   * - scan shift
     - +365.1, 0, 0 of 9,837
     - +324.3, 0, 0 of 9,837
   * - pass-through stages
     - +1,517.3, 0, 0 of 288
     - +1,536.7, 0, 0 of 288
   * - all
     - -113.1, -11,940.5, 323 of 20,864
     - +28.2, 0, 0 of 20,864

An endpoint counts in the class of its worst path, so the counts move between
classes as repair changes which path is worst. Hold at FF was -3.4 ps on 6
SRAM inputs after placement, before any hold repair, and +8.7 ps after the
tree (scan shift); the worst hold of the other classes after the tree was
+11.1 ps (ports) and +11.2 ps (branch metrics).

.. list-table:: Worst setup path of each class at SS in run R6-1
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
   * - add-compare-select loop
     - ``u_viterbi/path_metric[4][0]`` to ``path_metric[9][9]``, 21 cells
     - ``path_metric[4][0]`` to ``path_metric[8][0]``, 22 cells
   * - branch metrics and whitening
     - ``u_viterbi/ideal_square[6][6]`` to ``metric_one[6][0]``, 26 cells
     - ``u_whiten/out_z[3]`` to ``u_viterbi/lead_product[1][14]``, 20 cells
   * - combiner division and result ring
     - ``u_combiner/g_read[0].e_sample[6]`` to ``g_read[0].p_product[15]``,
       21 cells
     - ``u_combiner/s_weight[1]`` to ``d1_partial[3]``, 27 cells
   * - weight and scale units
     - ``u_pass/scanner[0].u_scan/dropout_flags[4]`` to ``u_pass/mean[39]``,
       34 cells
     - ``u_registers/read_en[0]`` to ``u_pass/mean[44]``, 33 cells
   * - defect scanners
     - ``scanner[2].u_scan/oldest[8]`` to ``envelope_part[43]``, 19 cells
     - ``scanner[0].u_scan/oldest[32]`` to ``base_part[87]``, 16 cells
   * - clock-gate enables
     - ``u_serializer/lane[2]`` to ``g_read[3].u_operand_gate`` enable,
       12 cells
     - ``u_serializer/buffer_free`` to ``g_weight[2].u_sram`` gate enable,
       6 cells
   * - SRAM inputs
     - ``u_registers/read_en[0]`` to ``g_sample[0].u_sram`` address, 26 cells
     - ``u_registers/read_en[1]`` to ``g_sample[0].u_sram`` address
   * - ports
     - ``s_axis_tuser[2]`` to ``u_input/s_axis_tready``, 7 cells
     - the same, 8 cells
   * - pipeline advance and clear
     - ``u_serializer/occupied[1]`` to ``u_viterbi/path_metric[11][11]``
     - ``u_output/sector_formed`` to ``u_viterbi/path_metric[4][8]``
   * - control and registers
     - ``u_registers/read_en[0]`` to ``u_input/g_count[4].count[7]``
     - ``u_registers/rel_low[1]`` to ``u_quality/pending_low[1]``
   * - scan shift
     - ``u_viterbi/metric_zero[0][7]`` to ``scan_out[7]``
     - the same
   * - pass-through stages
     - ``west_stage[253]`` to ``east_stage[253]``
     - ``west_stage[227]`` to ``east_stage[227]``

Names are under ``u_core``; the full report, three paths a class, is
``build/r5/flow/checks/timing_classes_place.txt`` and ``_cts.txt``.

After the clock tree no class fails, and the worst, the branch metrics at
+28.2 ps, is 13 ps over the goal of +15 ps. The add-compare-select loop, at
+78.2 ps, and the clock-gate enables, at +151.1 ps, are far from the
shortfall that the plan drew from release 1.5 at 1.111 ns less 111 ps
(-24.7 and +4.3 ps), since synthesis at 1.000 ns sized and set the Vt of the
shared detector and the enables for that period. So this report calls for no
change of RTL, Vt setting or placement in any class.

Routing of run R6-1
-------------------

Since no class called for a change, run R6-1 went on to global and detailed
routing with the same settings (``make r5-route``, eight threads). Global
routing ended with 64 overflowing tracks on 63 edges, 62 of them on M6 over
the SRAM block between x = 20 and 100 um and y = 6 and 45 um, where M6 is the
only horizontal signal layer and the sample buffers' read nets cross it. The
first pass of release 1.5 had 12 such edges at the same place. Detailed
routing left no violation, and the flow's own report after routing read
+25.6 ps of setup at SS and +4.5 ps of hold at FF.

The SRAM read nets of the placed design (``scripts/sram_wires.tcl`` on
``3_5_place_dp.def``) are 15,845 um of half-perimeter length, against
8,666 um in the first pass of release 1.5. The fourth and fifth sample
buffers take 5,421 and 5,079 um of it, with their capture registers 103 and
78 um from their pins, and the first three take 645, 316 and 2,505 um. The
capture registers stay placed freely, so these long nets stay a listed
weakness; the read data keeps +507.7 ps after the clock tree.

The sign-off command's slack, electrical and clocks checks on the routed
layout (``make r5-signoff-timing``, ``build/r5/signoff/timing``) passed:
13 of 13 electrical items and 36 of 36 slack items.

.. list-table:: Worst paths at sign-off, run R6-1
   :header-rows: 1

   * - Mode, corner, check
     - Slack ps
     - Path (under ``u_core``)
   * - functional, SS, setup
     - +34.9
     - ``u_pass/scanner[0].u_scan/oldest[0]`` to
       ``scanner[0].u_scan/base_part[42]`` (defect scanners)
   * - functional, FF, hold
     - +9.1
     - ``u_viterbi/survivor_b[0][2]`` to ``survivor_b[0][1]`` (a survivor
       shift of the add-compare-select step)
   * - functional, SS, hold
     - +26.4
     - ``u_combiner/s_magnitude[9]`` to ``s_magnitude[7]``, a scan path
   * - functional, FF, setup
     - +246.8
     - ``s_axis_tuser[0]`` to ``u_input/s_axis_tready``
   * - shift, SS, setup
     - +762.4
     - ``u_register_port/u_front/held_wdata[10]`` to
       ``u_core/acc_wdata[10]``, the crossing bounded by the core period
   * - shift, FF, hold
     - +9.1
     - the functional mode's worst hold path

The worst setup endpoint at SS is +34.9 ps, so every class, the
add-compare-select loop and the clock-gate enables included, keeps at least
that, over the +15 ps goal, and hold keeps +9.1 ps at FF in both modes, over
+3 ps. No ECO was needed on this layout.

Build with the record, run R6-2
-------------------------------

Run R6-2 built the derivative again from synthesis with ``make r5-signoff
SIGNOFF_RUN_ARGS=--record`` on the content of commit 8afe5d4, which adds the
derivative's release targets to run R6-1's. Synthesis, layout and the routed
DEF (MD5 9283f479) are those of run R6-1. It took 72 minutes 13 seconds,
most of it in the activity simulations of the power table and the checks.

.. code-block:: text

   SIGNOFF FAIL batten_mrc_r5 (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The one failure was the committed power table, still that of release 1.5 at
1.111 ns; the table that this run built was committed, and the pin table and
pass-through pin order were equal to their committed copies. ``--record``
wrote the derivative's 20 figures to ``runs/signoff.csv``. The goals (nine,
with the new period goal) passed.

.. list-table:: Derivative at 1.000 ns against release 1.5, run R6-2
   :header-rows: 1

   * - Figure
     - Release 1.5, 1.111 ns
     - Run R6-2, 1.000 ns
     - Target
   * - setup at SS, functional mode
     - +48.1 ps
     - +34.9 ps
     - at least +15 ps
   * - hold at FF, functional and shift modes
     - +6.9 ps
     - +9.1 ps
     - at least +3 ps
   * - setup at SS, shift mode
     - +901.1 ps
     - +762.4 ps
     - met
   * - synthesized cells; placed cells with spare and tie cells
     - 56,063; 60,675
     - 56,826; 63,229
     - placed at most 66,689
   * - starting utilization (floorplan check)
     - 52.3%
     - 52.4%
     - at most 52.5%
   * - hold buffers
     - 231
     - 669
     - at most 1,000
   * - SLVT cells (``make vt_share``)
     - 3.4% (2,060)
     - 16.4% (10,304 of 62,689; 13.0% of area)
     - at most 25%
   * - cell leakage at TT, full load; at SS
     - 0.085 mW; 0.764 mW
     - 0.153 mW; 1.162 mW
     - reported
   * - gated flip-flops
     - 99.7% of 9,252
     - 99.7% of 9,252
     - at least 90%
   * - cells and clock trees at full load, TT
     - 13.73 mW
     - 15.69 mW
     - at most 16.0 mW
   * - idle share; two-read share
     - 6.6%; 80.7%
     - 7.1%; 81.1%
     - at most 15%; 65%, open
   * - sign-off power, workload
     - 42.42 mW
     - 45.09 mW
     - reported
   * - static drop, VDD and VSS
     - 1.19%, 0.94%
     - 0.53%, 0.63%
     - at most 3% per rail
   * - clock insertion at SS, skew
     - 255.7 ps, 30.5 ps
     - 272.8 ps, 31.6 ps
     - sign-off clocks passed
   * - router violations, DRC markers outside the stock classes
     - 0, 0
     - 0, 0
     - clean
   * - lines, branches; mutants
     - 100%, 99.8%; 29 of 30, 17 of 20
     - 100%, 99.8%; 29 of 30, 17 of 20
     - at least 90%; 85% and 70%

SLVT rose from 3.4% to 16.4% of the cells, since synthesis took SLVT twins
at the lower price (18.9% of its cells) in place of larger cells, and the
leakage at TT with it from 0.085 to 0.153 mW at full load, 1.0% of the cells'
15.69 mW. Repair after the clock tree added 669 hold buffers against 231:
the SLVT cells are faster at FF too, so more short paths needed padding.
Cells and trees take 15.69 mW against 13.73 mW at 1.111 ns, 3.0% above the
release 1.5 figure scaled by the clock (15.25 mW), and 0.31 mW under the
goal. Full load, per sample: 26.8 pJ by the SRAMs' typical model and 16.1 pJ
in cells and trees, over a window of 37,803 ns for 36,864 samples.

The project's checks on the routed netlist (``build/r5/checks/final``):
``gated_share``, ``vt_share``, ``reset_xcheck`` on the RTL and netlist,
``release_targets`` and ``scan_shift`` passed; ``power_ratios`` failed at
81.1%, the open row ``batten_mrc_r5.power_ratios``. The hand-off gathered
17 files and reproduced the port slacks of the delivered constraints within
0.002 ps.

Release build, run release16
----------------------------

``make signoff`` on a clean checkout of the release commit 06d79c4, with an
empty ``build/`` (a link to a new folder under ``/var/cache``), built both
blocks one after the other in 156 minutes 16 seconds on 15 cores, the first
8 of them beside the CI run below. It ended ``signoff: failed: batten_mrc,
batten_mrc_r5``, each block on its project checks alone:

.. code-block:: text

   SIGNOFF PASS batten_mrc: 31 passed; not applicable: frozen, antenna, levels
   power_ratios: FAIL, tworead at 87.7% of full load, above 65%
   SIGNOFF PASS batten_mrc_r5: 30 passed; not applicable: frozen, antenna, levels, faults
   power_ratios: FAIL, tworead at 81.1% of full load, above 65%

* Four-read block: synthesized netlist MD5 757aefdc (release 1.4's) and
  routed DEF MD5 f8e904f56d6d548bd2035932c8bdbeae (release 1.4's); setup
  +32.1 ps at SS, hold +6.6 ps at FF, 55,051 placed cells, 462 hold
  buffers, 13.97 mW of cells and trees at full load, idle 6.4%, SLVT 10.2%,
  99.6% gated; release targets, gated share, Vt mix, reset check, scan shift
  and hand-off (17 files) passed.
* Derivative: routed DEF MD5 9283f479034dab837dc8d2aa76c90572, that of runs
  R6-1 and R6-2; every sign-off figure and project figure equal to run
  R6-2's: setup +34.9 ps at SS, hold +9.1 ps at FF in both modes, shift
  setup +762.4 ps, 63,229 placed cells, 669 hold buffers, 15.69 mW of cells
  and trees at full load (idle 7.1%, two-read 81.1%), SLVT 16.4%, 99.7% of
  9,252 flip-flops gated, drop 0.53% on VDD and 0.63% on VSS, 45.09 mW by
  sign-off's count; the record, the nine goals and the rebuilt pin table,
  pin order and power table passed; release targets, gated share, Vt mix,
  reset check, scan shift and hand-off (17 files) passed.

Continuous integration
----------------------

``.ci/run`` on a clean clone of the release commit 06d79c4, with ``HOME``
unset, passed in 8 minutes 27 seconds on 15 cores, beside the start of the
release build. Both blocks' parts ran side by side: the model's tests and
the case check, each block's lock, design, bench, coverage and mutant items,
the drifting-phase runs (24 of the four-read block, 48 of the derivative),
the flow through global placement with its checks, equivalence, the
floorplan check (51.9% and 52.4%) and the early sign-off, and
``netlist-check``, which found the four-read netlist equal to release 1.4's.
