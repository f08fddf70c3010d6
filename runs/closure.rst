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

Sign-off with the record
------------------------

The whole sign-off command then ran on run F with ``--record``, after ``make
views`` and ``make power_table`` had written the hand-off, into
``build/signoff/full`` (34 minutes). Every check passed and the main figures
went to runs/signoff.csv.

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  bench        15 of 15 items passed, 150 s
   PASS  crossings    6 of 6 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  slack        36 of 36 items passed, 353 s
   PASS  lvs          7 of 7 items passed, 545 s
   PASS  routing      6 of 6 items passed, 781 s
   PASS  gatesim      22 of 22 items passed, 980 s
   PASS  power        4 of 4 items passed, 1027 s
   PASS  drc          3 of 3 items passed, 1088 s
   PASS  mutants      2 of 2 items passed, 1109 s
   PASS  ir           2 of 2 items passed, 1211 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS batten_mrc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst slack by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +51.1
     - +287.4
     - +351.5
     - +20.4
     - +11.5
     - +5.6
   * - shift
     - +938.3
     - +992.6
     - +1,022.8
     - +20.4
     - +11.5
     - +5.6

Static drop was 0.935% on VDD and 0.802% on VSS at 33.2 mW (workload, TT,
2.0 mW for each active SRAM), the DRC deck left no marker outside the 13
classes that stock blocks break too (on 59 of 294 windows, as it draws them),
and LVS traced every net with no open or short. The project's checks on the
same routed netlist passed, but for the two-read ratio:

.. code-block:: text

   FIGURE idle_power_pct 6.5
   FIGURE tworead_power_pct 87.3
   power_ratios: FAIL, tworead at 87.3% of full load, above 65%
   gated_share: PASS, 99.6% of the own flip-flops are gated (at least 90%)
   vt_share: PASS, 4.8% of the standard cells are SLVT (at most 25%)
   reset_xcheck: PASS on the rtl
   reset_xcheck: PASS on the netlist
   SCAN PASS 9 chains flushed together in 3041 shifts
