Runs
====

Every synthesis and layout run that reached a result is listed here, named by
its folder under ``build/``. Layout runs A to D were made one after another in
``flow``, from the placed database to GDS, so only the results of run D remain
there. Setup is taken at SS and hold at FF. Timing before the clock tree is
taken with ideal clocks and the placer's parasitic estimates, and from the
clock tree on with propagated clocks, estimated parasitics in the flow and
extracted ones in sign-off. Area counts the standard cells and SRAMs without
taps and end caps, and the percentage is of the core, 22,633 um² up to run B
and 22,691 um² from run C on. Synthesis counts the SRAMs by their Liberty area
(688 um² each) and the layout by their outline (702 um²).

.. list-table::
   :header-rows: 1

   * - Run
     - Id
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - First synthesis
     - ``flow/synth``
     - netlist
     - -117 ps, wires by fan-out, before repair
     - -9,781 ps
     - not timed
     -
     - not run
     - 11,706 um² (49,025 cells)
   * - CI flow
     - ``ci``
     - global placement
     - +21 ps, the placer's own estimate
     - not reported
     - not timed
     - 0.0961
     - not run
     - 12,766 um² (56.4%)
   * - Placement
     - ``flow``
     - detailed placement
     - +53.0 ps ``core_clk``, +617 ps ``fabric_clk``
     - 0
     - -8.8 ps worst, -402 ps over 64 endpoints (``core_clk``)
     - 0.0961
     - not run
     - 12,767 um² (56.4%)
   * - Layout run A
     - ``flow``
     - clock tree
     - +31.9 ps after the clock tree
     - 0
     - +5.9 ps after 4,551 hold buffers
     - not run
     - not run
     - not recorded
   * - Layout run B
     - ``flow``
     - clock tree, global routing stopped at SRAM pin access
     - +35.1 ps after the clock tree
     - 0
     - 666 ends before repair, 2,307 hold buffers
     - not reached
     - not reached
     - not recorded
   * - Layout run C
     - ``flow``
     - GDS
     - +14.3 ps after global routing
     - 0
     - +7.8 ps after global routing
     - none
     - 3 routing violations
     - not recorded
   * - Layout run D
     - ``flow``
     - GDS
     - +64.2 ps sign-off (functional mode), +29.2 ps after global routing
     - 0
     - +3.8 ps sign-off (both modes), 3,620 hold buffers
     - none
     - 0 routing violations
     - 13,164 um² (58.0%), 58.5% as the placer counts it with taps and end caps
   * - Sign-off of run D
     - ``signoff_full``
     - every check but crossings and record passed
     - +64.2 ps (functional mode)
     - 0
     - +3.8 ps (both modes)
     -
     - 0 markers outside the stock classes
     - as run D
   * - Sign-off of run D with the record
     - ``signoff/full``
     - SIGNOFF PASS, 28 checks
     - +64.2 ps (functional mode)
     - 0
     - +3.8 ps (both modes)
     -
     - 0 markers outside the stock classes
     - as run D
   * - ``make signoff`` from a clean checkout of commit 3bc4fb3
     - ``clean``
     - GDS, views, SIGNOFF PASS with the record compared
     - +64.2 ps (functional mode)
     - 0
     - +3.8 ps (both modes)
     - none
     - 0 markers outside the stock classes
     - as run D, the same DEF byte for byte

The records of the runs that decided something stand beside this table. First
synthesis set ``N_READS`` and the core size, and Placement gave the first
placed design with timing. Layout runs A and B settled how the SRAMs are
clocked (Clock tree), runs B and C moved the core edge and spaced the SRAMs
for the router (Routing), and the whole sign-off of run D is recorded in First
sign-off. The run with the record and the build from a clean checkout are in
Sign-off with the record.

``runs/signoff.csv`` is generated: the sign-off command writes it when it runs
with ``--record``, and its record check compares later runs with it. It was
last written by the run ``signoff/full`` above.
