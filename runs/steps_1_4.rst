Release 1.4 steps
=================

Each step of release 1.4 was chosen from the first report at 1.0 GHz
(runs/first_1_4.rst) and measured with the same kind of run: ``make
timing-classes`` after placement and after the clock tree and its repair, and
sign-off's timing (``--only slack,electrical,clocks``) on the routed layout.
Runs P1 and P2 are the flow of release 1.2 on the changed RTL.

Step 1, branch-metric enable (run P1)
-------------------------------------

Class addressed: pipeline advance and clear, 122 failing endpoints at
-106.8 ps after placement, every one of them a ``metric_one`` or
``metric_zero`` bit behind ``load_metric``. The branch-metric registers' clock
gate already passes only ``load_metric``, reset and clear, so their data
needs no enable of its own. Taking the enable off removed 256 multiplexer
selects from ``load_metric``, which reached them through the pipeline
advance. No register moved, and the locked testbench passed at 1.000 ns with
the same cycle counts (sector 37,658, stream 36,856, adaptation loop 15).

Step 2, a third division stage (run P2)
---------------------------------------

Class addressed: combiner division and result ring, whose worst path in
release 1.3 (``d1_partial`` into the result ring, through division steps 3
and 4 and the rounding) had +46.4 ps at 1.111 ns, 65 ps short of 1.000 ns,
and +44.5 ps after the tree in run P0. Step 3 now ends in a
new stage ``d2``, with the rounding thresholds worked out beside it, and
step 4, the rounding and the reliability follow it. The result ring, five
stages less the division's, became two entries, so the sum stage still
reaches the output register five advances later and the adaptation loop
keeps its length. The locked testbench passed at 1.000 ns with the same
cycle counts, and the mutants of the default draw gave 28 of 30 and 20 of 20
with the survivors of release 1.3 (24 and 27). In synthesis the path into the
ring went from -0.8 ps to +197.2 ps, and the new stage had +25.3 ps.

.. list-table:: Worst setup slack in ps by class, same kind of run
   :header-rows: 1

   * - Class
     - P0 placed
     - P1 placed
     - P2 placed
     - P0 tree
     - P1 tree
     - P2 tree
   * - pipeline advance and clear
     - -106.8 (122)
     - +163.6
     - +163.4
     - +141.5
     - +181.5
     - +161.9
   * - branch metrics and whitening
     - +18.7
     - -2.7 (15)
     - +4.2
     - +26.0
     - +37.3
     - +19.9
   * - combiner division and result ring
     - +58.0
     - +44.8
     - +58.6
     - +44.5
     - +41.1
     - +25.5
   * - add-compare-select loop
     - +122.7
     - +122.4
     - +129.9
     - +82.0
     - +68.7
     - +83.1
   * - defect scanners
     - +24.0
     - +16.0
     - +29.9
     - +25.6
     - +25.8
     - +18.9
   * - weight and scale units
     - +38.7
     - +40.8
     - +67.2
     - +39.2
     - +48.6
     - +21.2
   * - whole block
     - -106.8
     - -2.7
     - +4.2
     - +25.6
     - +25.8
     - +18.9

"Tree" is after the clock tree and its timing repair. In run P2 the ring's
paths left the combiner's worst three, which became the product sum
(``p_use`` into ``s_magnitude``) and the products, logic that step 2 did not
touch. The spread between runs of unchanged logic is about 15 ps either way,
as the branch metrics of runs P1 and P2 show.

.. list-table:: Routed, sign-off timing
   :header-rows: 1

   * - Figure
     - P0
     - P1
     - P2
   * - setup at SS, functional mode
     - +46.4 ps
     - +35.9 ps
     - +30.9 ps
   * - hold at FF, both modes
     - +6.9 ps
     - +2.9 ps
     - +4.9 ps
   * - worst setup path
     - defect scanner 0
     - defect scanner 3
     - ``product_g`` into ``metric_zero``
   * - worst hold path
     - ``pt_in`` into the west stage
     - ``pt_in`` into the west stage
     - ``pt_in`` into the west stage

Step 3, hold repair and clock branches (run L1)
-----------------------------------------------

Class addressed: hold, 1,162 buffers in run P0 and 848 in run P2 against a
target of 1,000, most of them on ends that already met hold. The flow's hold
repair now pads only failing ends, against a 13 ps hold uncertainty in the
flow's constraints (5 ps over sign-off's), the port buffers of ``pt_in``,
``cfg_*`` and the sample input are delay cells, and the clock branches of
the port registers and SRAM gates are set by measured arrival after the
tree. The causes and the runs that chose each change are in
runs/hold_1_4.rst. Run L1 is the frozen RTL with these changes, the layout
that the release builds.

.. list-table:: Routed, the same measurements
   :header-rows: 1

   * - Figure
     - P2
     - L1
   * - setup at SS, functional mode (sign-off)
     - +30.9 ps
     - +32.1 ps
   * - hold at FF, both modes (sign-off)
     - +4.9 ps
     - +6.6 ps
   * - hold buffers
     - 848
     - 462
   * - placed cells, spare and tie cells aside
     - 54,344
     - 54,511
   * - SLVT share
     - 8.3%
     - 10.2%
   * - cells and clock trees, full load, TT
     - 14.02 mW
     - 13.97 mW
   * - idle share
     - 6.4%
     - 6.4%
   * - two-read share
     - 87.7%
     - 87.7%

The routed layout of release 1.3 takes 13.44 mW at 1.0 GHz by the same
measurement (runs/power_1_4_baseline.rst). Of the 0.53 mW that release 1.4
adds at full load, 0.23 mW is repair buffers (2,560 cells from placement's
repair against 2,332, and 733 setup buffers after the tree), 0.16 mW the
detector's logic, upsized and partly SLVT for 1.000 ns, 0.11 mW the flops'
clock pins and the clock buffers, with 36 more registers from the new
division stage, and 0.03 mW leakage (10.2% SLVT against 3.3%).

RTL freeze
----------

After the tree and its repair, run P2 had +18.9 ps at SS with propagated
clocks, scan flops, clock gates, derates and uncertainty in, within 5% of
1.000 ns. The RTL of release 1.4 was frozen there, at the merge of step 2
(commit 9d5f899), and did not change after it.
