Release 1.3 at 1.0 GHz
======================

Release 1.4 is the same block with the core clocked at 1.000 ns. Its power
targets are measured against the routed layout of release 1.3, which has the
function of the current RTL. The run takes the netlist and extracted
parasitics of the release 1.3 ECO layout (flow variant ``eco13``) and the
stage DEFs and logs of the release 1.2 flow that built it, copied into
``build/r13``. The
testbench's ``workload``, ``tworead`` and ``idle`` runs were simulated on that
netlist with the core clock at the period of ``design.json``, one at a time
on 4 threads (``make build/r13/checks/power/workload.dump.vcd`` and so on,
with the variables below and an added make file that declares every target
secondary, so that the dumps stayed for the later runs). The rest was made in
13 minutes with

.. code-block:: text

   make -k -j3 power_table power_breakdown release_targets power_ratios vt_share gated_share \
       CHECKS_NETLIST=build/r13/6_final.v CHECKS_SPEF=build/r13/6_final.spef \
       CHECKS_DIR=build/r13/checks CHECKS_STAGES=build/r13/stages CHECKS_FLOW_LOGS=build/r13/logs \
       SIM_THREADS=4 CHECK_THREADS=2

Each window was cut with its clock measured, and every cycle of ``core_clk``
in it was 1.000 ns:

.. code-block:: text

   activity: build/r13/checks/power/workload.vcd holds 305 to 37958 ns, 214980 cell pins
   activity: core_clk period 1.000000 to 1.000000 ns over 37652 cycles, dump unit 0.001000 ns
   activity: core_clk period 1.000000 to 1.000000 ns over 37364 cycles, dump unit 0.001000 ns
   activity: core_clk period 1.000000 to 1.000000 ns over 9999 cycles, dump unit 0.001000 ns

The sector took 37,652 cycles, the stream 36,856 and the adaptation loop 15.

The same idle run simulated at 1.111 ns was refused by the cut (Own checks on
bad inputs). Cut against a copy of ``design.json`` at 1.111 ns and reported
with the functional constraints at 1,000 ps, it gave 0.80 mW of cells where
the release build, with both at 1.111 ns, gave 0.75 mW. The timer takes the
activity of the clock pins from the constraints' period and the rest from the
dump, and it only warned (``clock core_clk vcd period 1111.000 differs from SDC clock period
1000.000``). The power sessions now stop when the constraints' core period is
not that of ``design.json``, and the tables refuse a window measured at
another period.

Power
-----

Cells and clock trees without the pass-through, as the power table counts
them, against release 1.3 at 1.111 ns from the table of its release build:

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Release 1.3 at 1.111 ns (mW)
     - Release 1.3 at 1.000 ns (mW)
     - Change
   * - full load, four reads
     - TT
     - 12.19
     - 13.44
     - +10.2%
   * - full load, four reads
     - SS
     - 10.68
     - 11.71
     - +9.6%
   * - two-read recovery
     - TT
     - 10.64
     - 11.71
     - +10.1%
   * - two-read recovery
     - SS
     - 9.45
     - 10.33
     - +9.3%
   * - idle
     - TT
     - 0.75
     - 0.80
     - +7.3%
   * - idle
     - SS
     - 1.40
     - 1.44
     - +3.2%

The switching power follows the clock, 11.1% more cycles in the same time;
leakage (0.08 mW at TT, 0.67 to 0.87 mW at SS) does not, which is why idle
and the slow corner rise less. The pass-through's own cells stay at 0.87 mW
(0.37 mW idle), since the fabric clock is unchanged. The block's totals at TT,
with the SRAMs by their typical-only model and so estimates, are 21.18 mW at
full load, 17.49 mW for two reads and 2.07 mW idle (28.31, 22.58 and 1.17 mW
at 2.0 mW an active SRAM).

Release 1.4 targets on this layout
----------------------------------

.. code-block:: text

   release_targets: core clock 1 ns, windows measured at it
   release_targets: full-load cell power at TT                             13.44 mW  at most 14.2 mW          pass
   release_targets: idle share                                                 6.0%  at most 15%              pass
   release_targets: two-read share                                            87.2%  65% (power_ratios)       not judged
   release_targets: hold buffers                                 808 of 53352 cells  at most 1,000            pass
   release_targets: placed cells                 52,812 (540 spare, 0 other tie aside)  at most 58,100           pass
   release_targets: PASS
   power_ratios: FAIL, tworead at 87.2% of full load, above 65%
   vt_share: PASS, 3.3% of the standard cells are SLVT (at most 25%)
   gated_share: PASS, 99.6% of the own flip-flops are gated (at least 90%)

Full load leaves 0.76 mW under the 14.2 mW goal. The 60 tie cells are all
spare cells. The two-read share stays open in signoff/pending, as in
releases 1.0 to 1.3.

Releases 1.2 and 1.3 counted 683 hold buffers. The layout puts a hold buffer
inside a unit's name where the net belongs to that unit
(``g_weight[1].u_sram/hold6409``), and 125 such cells were missed. The hold
repairs of the two stages inserted 137 and 671, which is the 808 now counted.

Breakdown
---------

.. list-table:: Cells and clock trees by item at TT, core clock 1.000 ns
   :header-rows: 1

   * - Item
     - Cells
     - Full load (mW)
     - Two-read (mW)
     - Idle (mW)
   * - Clock buffers and wires
     - 483
     - 1.08
     - 0.94
     - 0.37
   * - Clock gates
     - 149
     - 0.27
     - 0.26
     - 0.22
   * - Flop clock pins
     - 7,889
     - 3.27
     - 2.78
     - 0.11
   * - Flop data
     - 7,889
     - 2.13
     - 1.74
     - 0.00
   * - Logic, detector (``u_viterbi``)
     - 13,135
     - 3.00
     - 3.21
     - 0.00
   * - Logic, combiner (``u_combiner``)
     - 6,847
     - 1.18
     - 0.78
     - 0.00
   * - Logic, per-read units (``u_pass``)
     - 15,562
     - 0.68
     - 0.40
     - 0.00
   * - Logic, other units
     - 3,765
     - 0.42
     - 0.32
     - 0.00
   * - Hold buffers
     - 808
     - 0.03
     - 0.02
     - 0.00
   * - Other repair buffers
     - 3,400
     - 1.30
     - 1.17
     - 0.00
   * - Spare cells, switching
     - 540
     - 0.00
     - 0.00
     - 0.00
   * - Leakage
     - 52,578
     - 0.08
     - 0.08
     - 0.10
   * - Cells and clock trees
     -
     - 13.44
     - 11.71
     - 0.80

The items of release 1.2 counted the buffers and inverters that the layout
put inside a unit's name as that unit's logic, and the hold buffers among
them as well. They are now the repairs' own. On the same full-load window,
the script of release 1.3 and the present one give:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3's attribution (mW)
     - Present attribution (mW)
   * - Logic, detector
     - 3.08
     - 3.00
   * - Logic, combiner
     - 1.32
     - 1.18
   * - Logic, per-read units
     - 0.75
     - 0.68
   * - Logic, other units
     - 0.45
     - 0.42
   * - Hold buffers
     - 0.03 (683 cells)
     - 0.03 (808 cells)
   * - Other repair buffers
     - 0.99 (2,486 cells)
     - 1.30 (3,400 cells)

Logic that the setup repair rebuilt (``remap<N>``, 1,033 cells) carries its
unit's function and stays with that unit.

Repair buffers by step
----------------------

Every cell that the layout added was traced to the first stage DEF that
holds it and given the reason that the stage's log records. The port buffers
of the flow and of the scan stitch count as ports. Cells are those outside the
pass-through, and nets are the nets that the trees of repair cells hang from.

.. list-table::
   :header-rows: 1

   * - Step
     - Reason
     - Cells
     - Nets
     - Full load (mW)
     - Two-read (mW)
   * - global placement
     - not recorded
     - 2,332
     - 1,109
     - 0.993
     - 0.874
   * - global placement
     - port buffers
     - 792
     - 792
     - 0.194
     - 0.190
   * - repair after placement
     - slew or a limit met too narrowly for routing, not told apart
     - 17
     - 14
     - 0.009
     - 0.007
   * - repair after the clock tree
     - setup
     - 253
     - 166
     - 0.100
     - 0.092
   * - repair after the clock tree
     - hold
     - 137
     - 136
     - 0.008
     - 0.004
   * - repair after global routing
     - hold
     - 671
     - 578
     - 0.025
     - 0.015
   * - repair after global routing
     - a limit met too narrowly for routing
     - 6
     - 6
     - 0.006
     - 0.006

Three quarters of the other repair buffers, 0.99 of 1.30 mW, come from the
repair passes inside timing-driven global placement, and their reason cannot
be told from what the flow leaves. The placement log gives only the area that
the passes added (176.1 and 8.4 um²), and those passes buffer for slew,
capacitance, fanout and setup alike. The design-rule repair after placement
found 9 slew violations and 35 nets too close to a limit and inserted 19
buffers in 17 nets, without saying which net was which, and the one after
global routing found no violation and repaired the 6 nets that it found too
close. No stage reports a capacitance, fanout or wire-length violation. The setup repair after the clock tree started with no failing endpoint
(worst slack +17.7 ps) and still inserted 274 buffers and took out 367, for
the slack that it keeps in hand for routing.

The nets with the most repair power at full load are the four
``u_viterbi/product_g[0..3]`` registers' outputs (``_00338_`` to
``_00341_``), which reach 274 to 351 loads through 15 to 39 placement
buffers each and take 0.06 mW together, with another 17 setup buffers on two
of them. Every other net takes under 5 uW. The table of ``make
power_breakdown`` lists the five largest nets of each step, and its breakdown
files the ten largest.

Not checked
-----------

The figures rest on zero-delay simulation, so glitches are not counted, and
the SRAM figures on a typical-only model. The reasons come from the logs of
the release 1.2 flow. A layout of release 1.4 gets its own from its logs,
and where a stage's log counts more than one kind of repair, or none, a
buffer's reason stays open. The reset check and the scan shift were not run
on this netlist.
