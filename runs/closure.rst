Closure after the power changes
===============================

Two layout runs followed the fixed outline and the power attempts, in
``flow``, each from synthesis to GDS (``make final``, 2 to 3 minutes on 8
threads). Run E took the netlist of the RTL freeze through the fixed outline,
and run F the netlist with attempts b and c (commit 321756f), which is the
closing layout. A run in the worktree of attempt c alone met timing at every
stage as well (+70.5 ps after placement, +22.0 ps after the clock tree, +25.6
ps after global routing, hold +6.1 ps at FF).

Fixed outline, run E
--------------------

The die and core are now given to the floorplan as coordinates. Run E
reproduced the outline of run D exactly (die 203.555 x 132.082 um, core
190.566 x 119.07 um) and passed the floorplan check at 51.9%. Its placement
had +64.7 ps at SS against +53.0 ps for run D, and it reached +29.2 ps after
global routing, as run D did.

.. code-block:: text

   check_floorplan: core 190.6 x 119.1 um, 51.9% of it cells and SRAMs as synthesized, 1.60:1
   check_floorplan: die 203.555 x 132.082 um, 26886 um2
   check_floorplan: pass

Run F
-----

The netlist of attempts b and c has 47,960 cells and 8,420 flops, 1,065
cells and 412 flops fewer than the netlist of the freeze, and fills 51.1% of
the fixed core. Its latest path in synthesis runs into the mean of the weight
units, not the detector any more.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (core_clk)
     - Hold at FF (core_clk)
     - Other
   * - placement
     - +38.7 ps
     - not repaired
     - 55.1% of the core placed
   * - clock tree
     - +32.5 ps
     - +5.4 ps after 2,254 hold buffers
     - skew 23.0 ps at SS over 7,761 flops
   * - global routing
     - +31.5 ps
     - +5.7 ps
     - 7 gcell edges over capacity on M6
   * - detailed routing
     -
     -
     - 0 violations, 0 antenna violations
   * - sign-off timing (``make signoff-timing``)
     - +51.1 ps, functional mode
     - +5.6 ps, both modes
     - slack, electrical and clocks passed; port registers within 9.4 ps
       of the mean arrival, clock slew 40 ps

The seven edges over capacity after global routing lay on M6 over the SRAM
row, where the pass-through crosses, and detailed routing cleared them. The
SRAM clocks arrive 33 to 46 ps ahead of the register tree's mean at SS, as in
run D. The run met every target at sign-off without an ECO, so the ECO stage
(``flow/eco.tcl``) was not needed. 55,003 cells stand in the routed netlist,
2,254 of them hold buffers, against 56,784 and 3,620 in run D.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 320 s
   PASS  slack        36 of 36 items passed, 321 s
         note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  clocks       16 of 16 items passed, 946 s
   figures: period_ns=1.111 setup_slack_ns=0.051072 hold_slack_ns=0.005644
