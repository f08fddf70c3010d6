First sign-off
==============

The whole sign-off command ran on layout run D, its final DEF and GDS, with
the synthesized netlist, the RTL and the constraints of both modes. The run
is ``signoff_full``. It failed, with 27 checks passed, the crossings check
failed and an error in the record check. The checks for frozen designs, antennas,
rebuilt views, levels and listed faults did not apply.

Results
-------

Slack with extracted parasitics and 5% OCV, the SRAMs at 10%:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - functional
     - +64.2 ps
     - +279.0 ps
     - +342.4 ps
     - +17.9 ps
     - +9.4 ps
     - +3.8 ps
   * - shift
     - +824.0 ps
     - +916.9 ps
     - +967.8 ps
     - +17.9 ps
     - +9.4 ps
     - +3.8 ps

The worst setup path and the worst hold path, from the report::

    0.064237 ns (at least 0), u_viterbi/product_g[2]$_SDFFE_PP0P_/QN to u_viterbi/metric_zero[0][15]$_SDFFE_PP0P_/D
    0.003823 ns (at least 0), pt_in[165] to u_pass_through/west_stage[165]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - clocks
     - skew 22 ps, latency 252 ps, slew 31.9 ps at TT, port registers within
       9.1 ps (``core_clk``) and 10.7 ps (``fabric_clk``) of the mean
     - slew 60 ps, 55.6 ps and 100 ps from the mean
   * - electrical
     - 0 pins over, worst slew 215 ps, worst load 9.0 fF
     - 320 ps, 23.04 fF
   * - static IR drop (estimate)
     - ``VDD`` 0.94% (6.6 mV), ``VSS`` 0.79% (5.56 mV)
     - 3%
   * - power (estimate)
     - 34.5 mW at TT on the workload, 20.1 mW of it in the SRAMs
     - none
   * - routing
     - 0 violations, 0 shorts, 0 of 62,633 nets open
     - 0
   * - DRC
     - 0 markers outside the rule classes that stock blocks break
     - 0
   * - LVS
     - 0 shorts, 0 of 62,635 nets open, every port labelled
     - 0
   * - equivalence
     - routed netlist proved equal to the synthesized one, and 7,327 of 8,839
       next states proved equal to the RTL, the rest equal in 64 random runs
     -
   * - coverage
     - 100% of lines (954), 99.8% of branches (486 of 487)
     - 90%
   * - mutants
     - 28 of 30 caught, control mutants 20 of 20
     - 85%, 70%
   * - goals
     - 36,856 stream cycles, 37,657 sector cycles
     - 36,900, 37,888
   * - crossings
     - failed, 77 crossings without an entry
     - 0
   * - record
     - error, no row for the block
     -

From the report::

    0.94286 % (at most 3), 6.6 mV at rebuffer1071 (129.438, 7.29)
    0.79429 % (at most 3), 5.56 mV at rebuffer1012 (83.781, 7.02)
    34.5 mW on the run test=workload, mode func, corner TT

The project's own checks passed on the same netlist: 8.3% of its 56,784
standard cells are SLVT, 99.6% of the block's 8,256 own flops are behind clock
gates, and the scan shift simulation passed through all nine chains.

Failures
--------

The crossings check found the register port's crossings, but the sign-off
configuration had no entry for them::

    77 crossings with no [[crossing]] entry: u_register_port.u_core.ack (core_clk) to
    u_register_port.u_front.u_ack_sync.stage1 (fabric_clk), ...

They are the crossings that the Crossings section of the specification
describes: the four handshake levels (``request``, ``confirm``, ``ack``,
``up``), the held direction, address and data into the core's access
registers, and the read data back to ``cfg_rdata``. The configuration now
lists the levels as synchronizers, and the held fields and the read data as
qualified, each with the reason that keeps them stable while they are
captured. The crossings check alone then passed on the same layout::

    0 crossings with no [[crossing]] entry
    2 crossings
    4 crossings
    41 crossings
    32 crossings

The 79 crossings are the two reset pins, the four levels, the 41 held bits and
the 32 read data bits.

The record check needs the block's row in the project's table of sign-off
runs. Only a whole run with the record option writes that row, and it must be
committed.

Estimates and gaps
------------------

The SRAM has a typical-only view, so the slack at every SRAM pin, the static
IR drop and the power are estimates. The SRAMs' power, 20.1 mW for the seven
on the workload, is what their view gives, rather than the 2.0 mW for each
active SRAM that the static drop target assumes. The activity comes from a
simulation without cell delays, so glitch power is left out.

Not run or not judged:

* DRC ran on 59 of the die's 294 windows, and the 34,984 markers in the 11
  rule classes that stock blocks also break were not judged. Each SRAM was
  taken as a black box with the pins of its abstract.
* LVS traced the metal and vias to the cells' pins, because the kit has no
  LVS deck, and extracted no devices.
* The kit has no antenna rules.
* The proof against the RTL is not complete: 1,512 of 27,400 compare points
  rest on 20,000 random cycles, and only ``scan_en`` = 0 was compared.
* The crossings check searched only the functional mode and judged structure
  only.
* Two mutants survived: the erased flag of one weight lane stuck at 0, and
  the reset and clear condition of one group of survivor registers in the
  detector stuck at 0. One branch (an ``else`` in the output unit) was not
  covered.
* The idle and two-read power ratios were not measured on the routed layout.
