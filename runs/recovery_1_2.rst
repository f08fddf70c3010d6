Power and area recovery of release 1.2
=======================================

Release 1.2 is built again from synthesis, with the sector quality counts in
the RTL, and its layout was changed step by step to recover the cell power
and the hold buffers that the clock tree and the repairs had added. Every
step was taken through the whole flow to a routed layout, and each routed
netlist was measured in the same way: the full-load (test=workload) and
two-read (test=tworead) runs simulated on the netlist, their dumps cut to the
sector window, and the power of cells and clock trees reported at TT with the
layout's extracted parasitics, the SRAMs and the pass-through cells left out,
as the power table counts them (``make power_breakdown``). The order of the
attacks follows the breakdown of release 1.1 (Power breakdown).

Kept steps
----------

Each row is one layout run in a folder of its own under ``build/exp``, made
with the flow of the commit named, and its figures come from that run. Hold
buffers are the cells named ``hold<N>`` in the routed netlist, and setup is
the flow's own figure at SS after global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Full load (mW)
     - Two-read (mW)
     - Two-read share
     - Hold buffers
     - Setup at SS
   * - ``S0``
     - RTL of release 1.2, the flow of release 1.1 (commit a840fdd)
     - 12.87
     - 11.25
     - 87.4%
     - 3,111
     - +30.8 ps
   * - ``S1``
     - scan chains stitched by clock branch (5068d41)
     - 12.73
     - 11.12
     - 87.3%
     - 1,344
     - +22.8 ps
   * - ``S2``
     - hold repaired with the kit's HB delay cells (44c6b10)
     - 12.52
     - 10.93
     - 87.3%
     - 1,466
     - +30.1 ps
   * - ``S3``
     - placement density 0.70 (bb2416b)
     - 12.43
     - 10.85
     - 87.3%
     - 953
     - +33.0 ps
   * - ``F1``
     - pt_in port buffers as delay cells, the west stage a level up the
       fabric tree, spare cells (8c4a130)
     - 12.35
     - 10.76
     - 87.2%
     - 620
     - +35.0 ps
   * - ``G1``
     - root buffers below the clock gates sized by their loads (10c9d90),
       the layout of release 1.2
     - 12.19
     - 10.64
     - 87.3%
     - 683
     - +28.6 ps

The pass-through's own cells, which these figures leave out, took 0.86 to
0.87 mW in every kept run.

Not kept
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Full load (mW)
     - Two-read (mW)
     - Hold buffers
     - Why not kept
   * - ``C1``
     - a tree of BUFx4 and BUFx8 cells with a BUFx8 root, on ``S3``
     - 12.30
     - 10.74
     - 1,783
     - hold buffers over the target
   * - ``F2``
     - the same tree on ``F1``
     - 12.30
     - 10.75
     - 1,211
     - hold buffers over the target
   * - ``E7``
     - the layout tool's own price of power at its default weight, on
       ``S3``
     - 12.42
     - 10.85
     - 923
     - no change that the measurement could see
   * - ``E8``, ``F3``, ``H1``
     - the layout tool's price of power at twice its default, period at
       twice that, on ``S3``, ``F1`` and ``G1``
     - 12.34, 12.27, 12.17
     - 10.77, 10.69, 10.63
     - 1,119, 574, 554
     - the pass-through's own cells rose from 0.87 to 0.96 mW, more than the
       cells and clock trees fell, so the block took more power in all
   * - ``P2``
     - the west stage of the pass-through led the mean by 30 ps at SS
     - not measured
     - not measured
     - 1,274
     - the east stage missed hold; see Hold
   * - ``F5``
     - the tree of ``F2`` held to 20 ps of skew
     - not measured
     - not measured
     - 1,557
     - 824 clock buffers and more hold buffers

Hold
----

In the routed netlist of release 1.1, 3,372 cells are named ``hold<N>``
(2,237 BUFx2 and 1,135 BUFx4). The figure of 2,254 given for release 1.0
counted only those inserted after the clock tree; hold repair after global
routing added the rest. Traced from each chain of hold buffers to its end in
``S0``, 2,188 sat on scan inputs whose flop followed a flop of another clock
gate's branch, 583 on ``pt_in``, and 316 between logic and a flop's data
input.

The scan stitch by clock branch (specification, Scan) cut the links between
branches from 3,222 to 142 and the scan-input hold buffers to under 100. The
HB delay cells, which the platform's list of cells not to use had barred with
the other ``xp`` cells, took the place of BUFx2 and BUFx4 chains: their count
hardly changed, but an HB1 takes less power. On ``pt_in`` the budget is 0 ps
from the fabric registers' mean arrival, the path is a port buffer and a
short wire, and the west stage, one level deeper in the fabric tree than the
rest, was clocked about 20 ps after the mean at FF. Moving its leaf buffers
one level up brought it to the mean, and HB3 port buffers on ``pt_in`` carry
the path's own hold time, so no hold buffer is left there. A try that moved
those leaves until the west stage led the mean by 30 ps at SS (``P2``)
loaded the upper fabric nets, spread the fabric registers over 113 ps and
gave the east stage hold misses; it was not kept.

In ``G1`` the remaining hold buffers end at data inputs in ``u_pass`` (word
shifts of the defect scanners between branches of different clock gates),
``u_input`` and the register port's inputs, and at a few scan inputs where a
chain crosses to another branch.

Clock tree
----------

The breakdown of release 1.1 counts 1.18 mW in clock buffers and wires and
2.95 mW at the flops' clock pins, of which 2.39 mW is the flops' own internal
power at the clock edges. The second part changes only with the gating. The
tree builder puts its root cell below every clock gate, and 112 of the 508
clock buffers of release 1.1 were BUFx16f roots, 35 of them over 16 flops or
fewer. Sizing those roots by their loads after the tree is built (``G1``)
saved 0.15 mW at full load.

A tree of BUFx4 and BUFx8 cells with a BUFx8 root (``C1`` on ``S3``, ``F2``
on ``F1``) saved 0.13 and 0.05 mW, but needed more levels and more buffers
(594 and 618 against 504 and 483), spread the registers further and raised
the hold buffers to 1,783 and 1,211, over the target of 1,000. The same tree
held to 20 ps of skew (``F5``) took 824 clock buffers and 1,557 hold
buffers. Neither was kept. More sinks per leaf cluster (32, ``E6``) made the
clock group dearer in a first estimate and was not measured further.

The clock network of the two releases, from the breakdowns of their routed
netlists:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (``G1``)
   * - Clock buffers (BUFx4, BUFx8, BUFx12, BUFx16f)
     - 508 (214, 146, 36, 112)
     - 483 (198, 160, 78, 47)
   * - Buffers above and below the clock gates
     - 58 and 410
     - 44 and 415
   * - Input capacitance of the clock buffers
     - 566 fF
     - 464 fF
   * - Clock wires
     - 2,533 fF
     - 2,410 fF
   * - Sinks: flop, pass-through flop, clock gate and SRAM clock pins
     - 3,877, 283, 339 and 175 fF
     - the same
   * - Clock buffers and wires, full load at TT
     - 1.18 mW
     - 0.98 mW

Full load at TT by item, release 1.1 against release 1.2 (``make
power_breakdown`` on each routed netlist):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - Clock buffers and wires
     - 1.18
     - 0.98
   * - Clock gates
     - 0.25
     - 0.25
   * - Flop clock pins
     - 2.95
     - 2.95
   * - Flop data
     - 1.93
     - 1.91
   * - Logic, detector
     - 2.75
     - 2.77
   * - Logic, combiner
     - 1.20
     - 1.19
   * - Logic, per-read units
     - 0.68
     - 0.68
   * - Logic, other units
     - 0.39
     - 0.40
   * - Hold buffers
     - 0.39
     - 0.02
   * - Other repair buffers
     - 1.08
     - 0.96
   * - Spare cells, switching
     - 0.00
     - 0.00
   * - Leakage
     - 0.09
     - 0.08
   * - Cells and clock trees
     - 12.88
     - 12.19

Placement and repairs
---------------------

A target density of 0.70 in place of 0.60 shortened the data wires
(``S3``). The layout tool's own price of power lines registers up for their
clocks and sizes for power in the repairs. At its default weight (``E7``) it
changed nothing that the measurement could see. At twice that weight, with
period priced at twice as much so that it costs no period, it lowered the
cells and clock trees by 0.02 to 0.09 mW on three layouts, but each time the
pass-through's own cells rose from 0.86 or 0.87 to 0.96 or 0.97 mW. That
part is left out of the figure the target is set on, not out of the block's
power, so the setting was taken out again.

Downsizing and threshold swaps after routing were tried on ``S3`` with the
parasitics that sign-off extracted: the layout tool's power recovery, given
setup margins of 35 and 22 ps, found nothing to change in the first case and
took its own result back in the second (0.6% of area, at a cost of setup
slack), so no recovery stage is in the flow. The synthesized netlist is
already made of the smallest LVT cells wherever timing allows; 4.8% of the
cells are SLVT.

What limits the full-load figure
--------------------------------

The target of 11.6 mW, 10% under the 12.88 mW of release 1.1, was not met:
the layout of release 1.2, ``G1``, takes 12.19 mW in this measurement. The hold buffers now take
under 0.1 mW and the root buffers have been sized. What remains is the
flops' clock pins (2.95 mW, of which 2.39 mW is their internal power at each
clock edge), the detector's logic (2.8 mW), the flops' data (1.9 mW), the
combiner's logic (1.2 mW) and the clock buffers and wires (about 1.1 mW).
The flops are already behind clock gates wherever their enables allow
(99.6%), and the detector's registers are clocked on about 69% of the
cycles, because it takes a sample nearly every cycle at full load. A further
10% needs fewer clocked flops or less switching logic in the detector, which
is a change of the RTL and of its architecture, not of the layout.

Not checked
-----------

Each measurement is one activity run of each workload. The flow repeats
exactly at a fixed thread count, but small changes move the placement and the
tree, so differences of under 0.1 mW between runs of different settings are
within the spread that such moves cause. The power of the SRAMs is not part
of these figures. Of the runs in the tables, ``S3`` and ``H1`` were taken through the slack and
clock checks of sign-off, and ``G1`` through the whole sign-off as the layout
of release 1.2; the others were judged on the flow's own figures.
