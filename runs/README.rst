Runs
====

Every synthesis and layout run that reached a result is listed here, named by
its folder under ``build/``. Timing before the clock tree is taken with ideal
clocks, setup at SS and hold at FF, with the placer's parasitic estimates.
Area counts the standard cells and SRAMs without taps and end caps, and the
percentage is of the core of 22,633 um². Synthesis counts the SRAMs by their
Liberty area (688 um² each) and the layout by their outline (702 um²).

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

The records of the runs that decided something stand beside this table. First
synthesis set ``N_READS`` and the core size, and Placement gave the first
placed design with timing.
