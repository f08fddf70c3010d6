First pass of the five-read derivative
======================================

Run R5-1 took ``batten_mrc_r5`` (the RTL of release 1.4 at ``N_READS`` = 5,
core clock 1.111 ns) from synthesis through routing, GDS and the whole
sign-off command with ``make r5-signoff SIGNOFF_RUN_ARGS=--record`` on commit
3ceffd3, in ``build/r5/flow`` and ``build/r5/signoff/full``. The derivative's
power, gating and Vt checks stopped there on a script that linked the
four-read top by name, and ran again on the same build in ``build/r5/checks``
after commit 05b7c50 let them link the derivative's. Run R5-2 repeated the
whole build and sign-off on commit ecfcf35, after the register port driver of
the testbench was changed (Own checks on bad inputs, Register port driver)
and the period in the constraints was derived on one line. It gave the same
layout and the same sign-off figures but the power, which its activity moved
by 0.01 mW, and its project checks ran in ``build/r5/checks/final``. The
figures below are R5-1's, and those that R5-2 changed are given beside them.

No RTL was changed for the derivative: placed timing at SS was positive in
every class, so the 5% margin (55.6 ps) that would call for an RTL change was
never used.

Testbench at four and five reads
--------------------------------

The testbench takes the read count, the block, the case folder and the
adaptation distance from defines of the design description, with the
four-read values as defaults (Batten-MRC specification, Five-read
derivative). Its four-read runs were checked against release 1.4 by
``signoff run signoff/batten_mrc.toml --only lock,design,bench,coverage,mutants``
on commit 3ceffd3 (``build/signoff/bench_r4``), and every figure is that of
release 1.4. The same items on the derivative's configuration
(``build/r5/signoff/bench``) gave its first figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Four reads, 3ceffd3
     - Five reads, 3ceffd3
   * - bench runs
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - sector, stream, adaptation loop (cycles)
     - 37,658, 36,856, 15
     - 37,658, 36,856, 15
     - 37,799, 36,856, 15
   * - idle window (ns)
     - 148 to 10,148
     - 148 to 10,148
     - 158 to 11,268
   * - lines, branches
     - 100%, 99.8%
     - 963 of 963, 487 of 488
     - 964 of 964, 488 of 489
   * - mutants (survivors)
     - 28 of 30, 20 of 20 (24, 27)
     - 28 of 30, 20 of 20 (24, 27)
     - 29 of 30, 17 of 20 (16, 90, 95, 112)

A sector at five reads takes 141 cycles more than at four, since its first
window loads 640 beats, and the stream is unchanged. ``make model-test`` and
``make cases-check`` passed, the latter for both case sets.

Synthesis
---------

Synthesis gave 56,073 cells, 9,828 of them registers, and 14,697.1 um² with
the ten SRAMs at their Liberty area (687.97 um² each), so 7,817 um² of
standard cells. The plan estimated about 55,000 cells and 7,800 um² (design
review, finding D5-3). A read costs 6,136 cells and 935 um² against the
four-read netlist of the same commit (49,937 cells, 8,502 registers,
11,698.0 um²). The table gives the units by module, summed over their
instances, from the synthesis report (``units.txt`` and
``cells_by_module.txt`` in ``build/r5/flow/synth`` and ``build/flow/synth``).

.. list-table:: Synthesis by unit, four and five reads
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flip-flops
     - Area um²
   * - defect scanners (``mrc_defect_scan``)
     - 4 / 5
     - 13,508 / 16,861
     - 2,712 / 3,390
     - 1,972.9 / 2,459.3
   * - detector (``mrc_viterbi``)
     - 1
     - 15,808 / 14,268
     - 1,459 / 1,459
     - 2,018.8 / 1,900.1
   * - weight units (``mrc_weight``)
     - 4 / 5
     - 3,410 / 4,143
     - 704 / 880
     - 502.8 / 619.7
   * - pass (``mrc_pass``)
     - 1
     - 2,612 / 3,976
     - 161 / 161
     - 290.9 / 437.5
   * - combiner (``mrc_combiner``)
     - 1
     - 2,838 / 3,387
     - 279 / 322
     - 375.8 / 444.9
   * - combiner serializer
     - 1
     - 2,531 / 3,156
     - 840 / 1,048
     - 386.7 / 481.7
   * - combiner sample ring (``mrc_combiner_delay``, wide)
     - 1
     - 2,255 / 2,921
     - 761 / 950
     - 346.8 / 435.0
   * - scale units (``mrc_scale``)
     - 4 / 5
     - 1,017 / 1,238
     - 88 / 110
     - 136.6 / 169.4
   * - pass-through
     - 1
     - 864 / 864
     - 576 / 576
     - 180.6 / 180.6
   * - everything else: output, whitening filter, registers, input, quality,
       sequencer, register port, synchronizers, clock gates, SRAM wrappers
       and the top levels
     - 
     - 5,094 / 5,259
     - 922 / 932
     - 670.3 / 689.2

The last row is the synthesis total less the rows above, with the SRAMs'
Liberty area left out. Its 381 cells of the derivative's own top are 372
inverters that drive the output ports from the flip-flops' inverted outputs
and 9 tie cells, which the four-read block holds in its own top level.
The detector is 1,540 cells smaller at 1.111 ns than at 1.000 ns, since
synthesis sizes it for the longer period. Synthesis estimated the layout's worst slack at +1 ps
(``synth.log``).

Outline
-------

The floorplan check measures 52.3% of the core as synthesized cells and SRAM
outlines (702.24 um² each), against a start of 52% on a 1.6:1 core:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - core
     - 212.976 x 133.110 um, 28,349 um², 1.600:1
   * - die, with a 6.48 um margin on every side
     - 225.936 x 146.070 um, 33,002 um²
   * - synthesized cells and SRAM outlines
     - 14,840 um², 52.3% of the core
   * - placed cells and SRAMs (``make r5-place``)
     - 56.1% of the core
   * - routed cells and SRAMs (sign-off ``utilisation_pct``)
     - 57.0% of the core

This outline is the derivative's from now on: a die-area goal of
33,002 um² (core 28,349 um²) can be added to its limits.

Floorplan
---------

The ten SRAMs stand in two rows as one block on the south edge
(``flow/r5/floorplan.tcl``): the five sample buffers in the lower row, in
pairs facing 12 um channels, and the two defect maps and three weight SRAMs
in the row above, whose height is a whole number of M4 pitches above the
lower one. The pass-through fences stand at the west and east ends of the
lower row. The block's place along the edge was tried both ways with the
same netlist and scripts: under the input in the west (run R5-1) and centred
under the combiner (``SRAM_BLOCK_PLACE=centre make r5-grt
R5_WORK=build/r5/trial_centre``). Both were timed by ``make r5-timing-classes``
after placement and after the clock tree, and their SRAM read nets measured
on the placed DEF by ``scripts/sram_wires.tcl``.

.. list-table:: Block position, same netlist
   :header-rows: 1

   * - Measure
     - West (R5-1)
     - Centre
   * - global routing, overflowing edges after the last pass
     - 12 (M6)
     - 114 (M6)
   * - global routing, wire length
     - 566,925 um
     - 583,253 um
   * - SRAM read nets, half-perimeter length
     - 8,666 um
     - 10,931 um
   * - of which the fifth sample buffer's
     - 4,543 um
     - 6,760 um
   * - setup at SS after placement, ideal clocks
     - +19.7 ps
     - +51.3 ps
   * - setup at SS after the clock tree
     - +31.8 ps
     - +24.3 ps
   * - setup at SS after global routing (flow report)
     - +22.6 ps
     - +25.8 ps

The west position was kept. It has a tenth of the overflow, 2.9% less wire
and 21% less wire on the read data, and the better setup after the clock
tree, where the clock gates and SRAMs see their real arrivals. The centre's
lead after placement is gone once the clocks are propagated.

Timing before routing
---------------------

Placed timing is taken on ``3_place.odb`` with ideal clocks and after the
clock tree on ``4_cts.odb`` with propagated clocks, both at SS with the
functional constraints, scan flip-flops, clock gates, 5% derates and the
30 ps setup uncertainty in (``make r5-timing-classes``). No endpoint fails
setup in either state. Hold at FF is -3.0 ps on 14 endpoints after
placement, before any hold repair, and +8.6 ps after the tree.

.. list-table:: Worst setup slack by class at SS in ps, run R5-1
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
   * - add-compare-select loop
     - +197.9
     - +86.4
   * - branch metrics and whitening
     - +19.7
     - +31.8
   * - combiner division and result ring
     - +95.5
     - +55.3
   * - weight and scale units
     - +67.8
     - +39.7
   * - defect scanners
     - +99.2
     - +46.1
   * - clock-gate enables
     - +293.7
     - +115.4
   * - SRAM inputs
     - +318.8
     - +186.9
   * - SRAM read data (no endpoint of its own)
     - +566.0
     - +610.6
   * - ports
     - +128.9
     - +71.7
   * - pipeline advance and clear
     - +289.8
     - +144.9
   * - control and registers
     - +237.6
     - +170.9
   * - scan shift
     - +503.1
     - +419.5
   * - pass-through stages
     - +1,520.2
     - +1,518.4

The worst class is the branch metrics, as in release 1.4, whose loop and
stages five reads do not touch. The combiner sums five products and five
weights in the stage that summed four and keeps +55 ps after the tree, so
no stage was added and the adaptation distance stays 24 samples.

The static drop was estimated on ``4_cts.odb`` before routing
(``make r5-ir-estimate``): cell power at TT with the timer's default
activity, every SRAM at 2.0 mW, 128 mW in all. It gave 2.73% on VDD and
2.44% on VSS against 3%. The default activity is far above the workload's,
so this bounds the routed figure from above.

Scan and clock tree
-------------------

Eight chains on ``core_clk`` hold 1,146 or 1,147 flip-flops each and the
ninth holds the 659 on ``fabric_clk`` (9,828 scan flip-flops, 34 spare
flip-flops left out), and the routed
netlist shifts a pattern through all nine in the shift mode
(``make r5-scan_shift``, passed). The tree reaches 9,169 registers with a
mean insertion delay of 266.4 ps and a spread of 32.2 ps at SS. The SRAM
clocks arrive 36.6 to 130.4 ps ahead of the mean, balanced for hold at FF
by the tree's own step (``flow/clock_tree_setup.tcl``). Repair inserted 169
hold buffers in the tree stage, and the routed netlist holds 231.

Sign-off
--------

The sign-off command gave SIGNOFF PASS on all 28 checks that apply, in both
modes; frozen, antenna, rebuilt, levels, faults and record do not apply to
this configuration. ``--record`` wrote the derivative's 20 figures to
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS batten_mrc_r5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off of run R5-1 by class
   :header-rows: 1

   * - Class
     - Checks
     - Result
   * - function
     - lock, design, bench, coverage, mutants, gatesim, rtl, equiv
     - passed; 12 bench runs; lines 100% (964), branches 99.8% (488 of
       489); mutants 29 of 30 and 17 of 20 (survivors 16, 90, 95, 112)
   * - structure and crossings
     - structure, crossings, sdc, constrained, exceptions, clocks
     - passed; 79 crossings, 18 exceptions over 316 endpoints
   * - timing
     - slack, corners, parasitics, electrical
     - passed; setup +48.1 ps at SS, hold +6.9 ps at FF, shift setup
       +901.1 ps at SS; clock latency 255.7 ps and skew 30.5 ps at SS
   * - physical
     - size, placement, macros, grid, routing, drc, lvs
     - passed; 0 router violations, 0 DRC markers outside the stock
       classes on 69 of 345 windows, LVS by tracing the GDS to the pins
   * - power and supply
     - power, ir
     - passed; 42.41 mW (R5-2 42.42 mW) with 28.47 mW in the SRAMs
       (sign-off's workload activity and the SRAMs' Liberty power with
       2.0 mW each), static drop 1.19% (8.3 mV)
   * - project goals
     - goals
     - passed (the bench figures below their limits)

The mutant check passed its thresholds, but four mutants survive. They are
listed as open, and the bench is to kill them (Surviving mutants, section on
the derivative's draw).

Power
-----

The project's power checks time the routed netlist with its parasitics at
TT, with activity from the testbench's runs on the netlist at 1.111 ns
(``make r5-checks``). Full load is the ``workload`` run at five reads, 36
windows and 23,040 input beats. The figures are R5-2's. R5-1's runs, with
the register port driver before its change, started the sector 6 ns later and
gave the same shares, with full load at 13.730 and 23.359 mW and two-read
recovery at 16.878 mW in all.

.. list-table:: Power at TT in mW, run R5-2
   :header-rows: 1

   * - Run
     - Window ns
     - Standard cells
     - SRAMs
     - Pass-through
     - All
   * - full load (``workload``)
     - 308 to 42,303
     - 13.731
     - 8.720
     - 0.910
     - 23.361
   * - idle
     - 158 to 11,268
     - 0.900
     - 1.289
     - 0.369
     - 2.558
   * - two-read recovery (``tworead``)
     - 308 to 41,815
     - 11.077
     - 4.892
     - 0.910
     - 16.880

.. list-table:: Project checks of the derivative, runs R5-1 and R5-2
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - idle share of full-load standard-cell power
     - at most 15%
     - 6.6%, passed
   * - two-read share
     - at most 65%
     - 80.7%, failed, open (``batten_mrc_r5.power_ratios`` in
       ``signoff/pending``)
   * - gated flip-flops
     - at least 90%
     - 99.7% of 9,252 own flip-flops, passed
   * - SLVT cells
     - at most 25%
     - 3.4% (2,060 of 60,135), passed
   * - four-state reset check
     - no unknown control output
     - passed on the RTL and the routed netlist

Of the full-load 13.73 mW in R5-1, the detector's logic takes 2.87 mW, the
combiner's 1.31 mW and the per-read logic 0.83 mW; flip-flop clock pins take
3.26 mW and repair buffers 1.42 mW (``build/r5/checks/power``). The two-read
share is 7 points lower than the four-read block's 87.7%, since the two
reads switched off are now three of five, and it stays above 65% for the
reason given for release 1.4: the detector works on every sample.

Not run
-------

The derivative's hand-off views (LEF, Liberty, netlist, SPEF, SDC), its
power table and release targets were not built, as this pass makes no
release. No ECO was needed.

Weaknesses
----------

- The fifth sample buffer's read nets are 4,543 um long, half of the SRAM
  read wiring, since its capture registers are placed away from its pins;
  the read data keeps +610 ps, and no placement constraint holds the capture
  registers to their channels.
- Four mutants of the default draw survive (16, 90, 95 and 112).
- The drop before routing rests on the timer's default activity, and the
  routed one on the SRAMs' Liberty model.
