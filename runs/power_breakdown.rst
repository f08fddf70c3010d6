Power breakdown
===============

The standard-cell power that the power ratios judge, cells and clock trees
without the SRAMs and without the pass-through cells, is split here into
items: the clock network, the flops, the logic of each unit, the layout's hold
and repair buffers, and leakage. The run is the release 1.1 routed netlist
(commit 8b76c30), activity of test=workload and test=tworead, at the typical
corner with the layout's extracted parasitics.

Method
------

``make power_breakdown`` simulates both runs on the netlist as the power check
does, cuts each dump to the run's window and reports its power with
``scripts/power.tcl``. ``scripts/power_breakdown.tcl`` then reads the same
netlist, parasitics and cut dump in OpenSTA and takes the internal, switching
and leakage power of every cell from ``report_power -instances``. The timer
charges the switching power of a net to the cell that drives it. Leakage is
taken out of every item and reported once, as item 8.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Power counted
   * - 1 Clock buffers and wires
     - buffers and inverters found by tracing each clock from its port through
       buffers, inverters and clock gates
     - their internal power, and the switching of the clock nets less the
       shares of items 2 and 3
   * - 2 Clock gates
     - cells with the clock-gate attribute
     - internal power, and the share of the clock-net switching that charges
       their clock pins
   * - 3 Flop clock pins
     - edge-triggered flops outside the pass-through
     - the flops' internal power with their data pins and outputs quiet, and
       the share of the clock-net switching that charges flop clock pins
   * - 4 Flop data
     - the same flops
     - the rest of their internal power, and the switching of the nets that
       they drive
   * - 5 Logic by unit
     - every other cell of the synthesized netlist, by the first part of its
       name
     - internal and switching power
   * - 6 Hold buffers
     - cells named ``hold<N>``
     - internal and switching power
   * - 7 Other repair buffers
     - every other cell without a unit in its name
     - internal and switching power
   * - 8 Leakage
     - all standard cells outside the pass-through
     - leakage

The clock-net switching is split in proportion to capacitance. On each net
the driver's switching power is shared between the wire and the input pins of
its buffers (item 1), the clock pins of clock gates (item 2) and the clock pins
of flops (item 3), each by its share of the net's total capacitance. The
clock pins of the pass-through flops are counted in item 3, because the clock
tree that charges them is in the total while the flops are not. The SRAM clock
pins belong to no item and are counted in item 1.

The clock part of the flops' internal power comes from a second evaluation in
the same session. ``set_power_activity -density 0`` is set on every input and
output pin of the flops outside the pass-through, their clock pins excepted,
with the duty that the dump gave, and the flops' internal power is reported
again. The power tables of the clock pin depend on the states of D, SE, SI and
QN, and the kept duty holds those states, so the second figure is what the
clock edges cost with the data quiet. Item 4 takes the difference to the first
evaluation. Some of the kit's input power tables are negative, so 15 of the
7,889 flops show more internal power with their data quiet, while the sum
falls by a third.

A cell belongs to the synthesized netlist if its name carries a unit (the
flattened names keep the hierarchy, as ``u_viterbi/...``), or is a top-level
name of synthesis such as ``_2215_``. The unit is the first part of the name
with any generate index dropped, so the four sample-buffer wrappers form
``g_sample.u_sram``. The top level holds the 288 output inverters of the
pass-through, which come from the flops' QN outputs, and the other glue of
``batten_mrc``. The ECO of release 1.1 copied 477 cells in under the names
``eco_<N>``, and its list ``eco_cells.txt`` beside the netlist gives each
one's synthesized name and so its unit. Every other cell that is not in the
clock network was added by the layout and goes to item 7: ``rebuffer<N>``
(1,718, buffers and inverters of timing repair), ``input<N>`` (403) and
``output<N>`` (372) at the ports, ``load_slew<N>`` (16), ``scan_in_buffer<N>``
(8) and ``scan_out_buffer<N>`` (9) of the scan stitching, and two ``remap<N>``
gates of the repair. The netlist has no ``split`` or ``wire`` cells.

The check fails unless the items add up, within 0.5%, both to the cell total
of the power report of the same dump and to the total that the same session
computes. It also fails on a missing netlist, constraint file, parasitics
file, dump, power report or ECO cell list, on a dump that annotates fewer than
95% of the pins, and on any power report that has a row missing.

The dumps are deleted at the end of the make run that made them. The two
breakdowns are therefore also prerequisites of ``power_ratios`` and of the
power table, so that a run of the checks makes them while the dumps are
there. The recipes of those two targets read only their own reports, so
their results do not change.

Results
-------

``make -j2 power_breakdown CHECKS_DIR=build/breakdown11 SIM_THREADS=4
CHECK_THREADS=4``, with ``CHECKS_NETLIST`` and ``CHECKS_SPEF`` set to the
routed netlist and parasitics of the release 1.1 layout (flow variant
``eco11``), made the table below in 25 minutes: 10.5 for the two simulations
side by side, 2.5 for cutting the dumps, 5.5 for the power reports and 6 for
the breakdowns, of which reading the dump takes 3.5. The netlist has 3,372
cells named ``hold<N>`` (2,237 BUFx2 and 1,135 BUFx4).

.. list-table:: Standard-cell power by item at TT
   :header-rows: 1

   * - Item
     - Cells
     - workload, 314 to 42,152 ns (mW)
     - Share of workload
     - tworead, 314 to 41,824 ns (mW)
     - Share of tworead
   * - Clock buffers and wires
     - 508
     - 1.18
     - 9.1%
     - 1.02
     - 9.0%
   * - Clock gates
     - 149
     - 0.25
     - 1.9%
     - 0.23
     - 2.1%
   * - Flop clock pins
     - 7,889
     - 2.95
     - 22.9%
     - 2.51
     - 22.3%
   * - Flop data
     - 7,889
     - 1.93
     - 15.0%
     - 1.58
     - 14.0%
   * - Logic, ``u_viterbi``
     - 13,197
     - 2.75
     - 21.4%
     - 2.96
     - 26.3%
   * - Logic, ``u_combiner``
     - 7,072
     - 1.20
     - 9.3%
     - 0.81
     - 7.2%
   * - Logic, ``u_pass``
     - 15,875
     - 0.68
     - 5.2%
     - 0.39
     - 3.5%
   * - Logic, top level
     - 1,171
     - 0.18
     - 1.4%
     - 0.11
     - 1.0%
   * - Logic, ``u_whiten``
     - 652
     - 0.10
     - 0.8%
     - 0.11
     - 0.9%
   * - Logic, ``u_output``
     - 680
     - 0.04
     - 0.3%
     - 0.05
     - 0.4%
   * - Logic, ``g_sample.u_sram``
     - 45
     - 0.03
     - 0.2%
     - 0.01
     - 0.1%
   * - Logic, ``u_input``
     - 275
     - 0.02
     - 0.2%
     - 0.01
     - 0.1%
   * - Logic, ``g_weight.u_sram``
     - 146
     - 0.01
     - 0.1%
     - 0.00
     - 0.0%
   * - Logic, ``u_quality``
     - 192
     - 0.01
     - 0.0%
     - 0.01
     - 0.1%
   * - Logic, ``u_sequencer``
     - 151
     - 0.00
     - 0.0%
     - 0.00
     - 0.0%
   * - Logic, ``g_defect.u_sram``
     - 77
     - 0.00
     - 0.0%
     - 0.00
     - 0.0%
   * - Logic, ``u_core_reset``
     - 2
     - 0.00
     - 0.0%
     - 0.00
     - 0.0%
   * - Logic, ``u_fabric_reset``
     - 2
     - 0.00
     - 0.0%
     - 0.00
     - 0.0%
   * - Logic, ``u_register_port``
     - 204
     - 0.00
     - 0.0%
     - 0.00
     - 0.0%
   * - Logic, ``u_registers``
     - 455
     - 0.00
     - 0.0%
     - 0.00
     - 0.0%
   * - Hold buffers
     - 3,372
     - 0.39
     - 3.0%
     - 0.35
     - 3.1%
   * - Other repair buffers
     - 2,528
     - 1.08
     - 8.4%
     - 1.02
     - 9.0%
   * - Leakage
     - 54,642
     - 0.09
     - 0.7%
     - 0.09
     - 0.8%
   * - Sum of the items
     -
     - 12.88
     - 100.0%
     - 11.26
     - 100.0%
   * - Cells and clock trees, measured
     -
     - 12.88
     - 100.0%
     - 11.26
     - 100.0%
   * - Pass-through, not in the total
     -
     - 0.86
     - 6.7%
     - 0.86
     - 7.6%

The clock network is the same in both runs:

.. list-table:: Clock network
   :header-rows: 1

   * - Figure
     - Value
   * - clock buffers
     - 508: 214 BUFx4, 146 BUFx8, 36 BUFx12, 112 BUFx16f, no inverters
   * - clock gates
     - 149: 142 ICGx1, 7 ICGx4 for the SRAM clocks
   * - buffer input capacitance
     - 565.9 fF
   * - clock wire capacitance
     - 2,533.2 fF
   * - flop clock pins
     - 3,877.4 fF (7,889 flops), and 283.1 fF (576 pass-through flops)
   * - clock-gate clock pins
     - 338.8 fF
   * - SRAM clock pins
     - 175.0 fF (7 SRAMs)
   * - buffers below a gate
     - 410
   * - buffers above gates
     - 58
   * - buffers that reach only ungated flops
     - 40
   * - gates by the buffers below them
     - 26 with none, 81 with one, 42 with 3 to 13

One leaf buffer of the core clock (``clkbuf_leaf_54_core_clk``) drives no
load, as in the release 1.0 layout. The gates with the most buffers below them
are those of the scanners, the serializer's word sets and the detector's
metric and step registers. The gates without a buffer are the seven SRAM gates
and small gates whose flops sit on their own net.

.. list-table:: Clock-net switching and flop internal power
   :header-rows: 1

   * - Part
     - Item
     - workload (mW)
     - tworead (mW)
   * - wire and buffer input pins
     - 1
     - 0.44
     - 0.39
   * - SRAM clock pins
     - 1
     - 0.02
     - 0.02
   * - clock-gate clock pins
     - 2
     - 0.15
     - 0.15
   * - flop clock pins
     - 3
     - 0.49
     - 0.41
   * - pass-through flop clock pins
     - 3
     - 0.07
     - 0.07
   * - flop internal power, clock edges with the data quiet
     - 3
     - 2.39
     - 2.03
   * - flop internal power, the rest
     - 4
     - 1.16
     - 0.94

What the items cost
-------------------

The clock network, items 1 to 3, takes 4.37 mW of the full load (34%) and
3.76 mW of the two-read run. Its largest part is the flops' own internal power
at the clock edges, 2.39 mW, against 1.17 mW for charging every clock net.
Of the clock capacitance (7,773 fF) half is flop clock pins and a third is
wire. The clock gates' clock pins take a constant 0.15 mW, because they hang
on the ungated trunk. Four fifths of the clock buffers sit below a gate, but
the gates of the detector and the combiner open on every sample, so the
buffers below them work in both runs.

The detector's logic, 2.75 mW, is the largest unit, and it grows to 2.96 mW
with two reads, whose combined samples are noisier. The layout's own cells, the clock buffers, the hold
buffers and the other repair buffers, take 2.65 mW of the full load (21%) and
2.38 mW of the two-read run. The repair buffers cost more than the hold
buffers (1.08 against 0.39 mW), although there are fewer of them. Leakage is
0.09 mW.

Against the full load, the two-read run keeps 86% of the clock network, 82%
of the flop data, 89% of the logic and 93% of the hold and repair buffers.
Only the logic of the pass and of the combiner comes near two thirds or below
(58% and 67%), and it is 15% of the full load.

Reproduction
------------

The power reports of this run give 12.8814 mW of cells and 0.8611 mW of
pass-through for the full load, and 11.2569 mW for two reads, against
12.8807, 0.8610 and 11.2523 mW in the checks of the release 1.1 build. Those
checks simulated the netlist with the testbench in ``tb/`` at commit 8b76c30,
which is that of release 1.0, since the release 1.1 testbench was then a patch
in ``eco/``. The testbench of this commit is that of release 1.1, whose added
register accesses move the window from 294 to 42,135 ns to 314 to 42,152 ns
(full load) and from 294 to 41,806 ns to 314 to 41,824 ns (two reads). The
difference is 0.005% and 0.04%.

Checks
------

The check was seen to fail on bad inputs. With a dump that does not exist::

   Error: power_breakdown.tcl, 14 no file at build/dev/power/missing.vcd

With the power report's cell total replaced by that of the other run::

   Error: power_breakdown.tcl, 434 the items add up to 12.8822 mW, 14.44% off the power report's cell total of 11.2569 mW

The table generator fails on a breakdown whose items do not add up to its
total, on one with an item missing, and on a missing file::

   power_breakdown: FAIL, the items of build/dev/bad/tworead.breakdown.txt add up to 12.2573 mW, not to the cell total of 11.2569 mW
   power_breakdown: FAIL, build/dev/bad/tworead_short.breakdown.txt has no hold_buffers
   power_breakdown: FAIL, cannot read build/dev/power/none.breakdown.txt: [Errno 2] No such file or directory: 'build/dev/power/none.breakdown.txt'

Estimates and what was not run
------------------------------

The split of the clock-net switching follows the capacitances of the
extracted nets and the kit's pin capacitances, not a simulation of the
charge, and the flops' clock part rests on the timer's reading of the
conditional power tables. The items exceed the measured totals by 0.006% and
0.004%, which is how far the timer's design total falls below the sum of its
own cell rows. The activity comes from a zero-delay simulation, so glitches
are not counted. The SRAMs' own power is outside every figure here.

The idle run, the slow corner and other netlists were not measured.
``power_ratios`` and ``power_table`` were not run again after their new
prerequisites were added. A dry run (``make -n``) shows that in a new folder
they make the breakdowns in the same run as the dumps, and that in this folder
they take the breakdowns as they are and simulate only the idle run.
