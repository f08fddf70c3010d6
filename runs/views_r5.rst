Hand-off views of the five-read derivative
==========================================

Run R5-3 built the derivative again from synthesis to GDS with ``make
r5-final THREADS=4 NUM_CORES=4``, on the RTL, flow and constraints of commit
2b2ffa6, in ``build/r5/flow``. It gave the first pass's layout: the sign-off
command's slack, electrical and clocks checks on it
(``build/r5/signoff/timing``) read setup +48.056 ps at SS and hold +6.854 ps
at FF, the figures that run R5-2 recorded, and its three activity runs gave
R5-2's power to the last digit. Its views, power table and hand-off were
then written with the scripts that the derivative's hand-off brought.

Views
-----

Until then ``make r5-signoff`` built no views, and ``make r5-views`` had
never run. Run with the four-read rules as they stood, the derivative's
copies of the mode constraints were plain copies of ``constraints/func.sdc``
and ``constraints/shift.sdc``, which take the core period from
``CORE_PERIOD_PS`` and fall back to 1,000 ps. Read alone, as a chip team
reads a view, they clocked the derivative at 1.0 GHz. The copy now sets the
period on its first line when the build sets it, and the netlist check reads
every copy without the variable and holds the core clock and the core reset's
bound to the design description's period:

.. list-table::
   :header-rows: 1

   * - Views check on ``batten_mrc_r5_func.sdc``
     - Plain copy
     - Copy that sets the period
   * - clocks read
     - core_clk 1000 ps, fabric_clk 2000 ps
     - core_clk 1111 ps, fabric_clk 2000 ps
   * - core reset bound
     - 1000.0000 ps
     - 1111.0000 ps
   * - result
     - fails on both
     - PASS

The plain copy of the shift constraints fails on the reset bound alone, since
its clocks run at 10 ns either way. The stand-alone constraints of each mode
and corner already wrote the period as a number.

``make r5-views THREADS=4`` then wrote and checked every view into
``build/r5/views``::

    LEF batten_mrc_r5: 288 pass-through bits against doc/pt_pin_order_r5.txt, 0 of them differ
    clock core_clk: period 1111 ps, setup uncertainty 30 ps, mean arrival 244.7 ps
    budget s_axis in   69 ports on core_clk     500 ps, worst margin  106.3 ps at s_axis_tuser[2]
    check_liberty: PASS
    constraints batten_mrc_r5_shift.sdc: core reset bound 1111.0000 ps, design's core period 1111 ps
    check_gds: PASS

The pin table and the pass-through pin order written from the floorplan DEF
and from the DEF of global placement equal those of the routed DEF, so they
do not depend on placement. They were committed as ``doc/pin_table_r5.txt``
and ``doc/pt_pin_order_r5.txt``. Every pass-through bit stands at the height
that it has in the four-read block.

Power table and hand-off
------------------------

``make r5-power_table -j3 SIM_THREADS=1 CHECK_THREADS=1`` on the routed
netlist took 14 minutes, most of it in the three activity runs. Its table,
with the SRAM columns marked as estimates, was committed as
``doc/power_table_r5.rst``. Full load at TT is 13.73 mW of cells and clock
trees and 23.36 mW in all, as in run R5-2.

``make r5-handoff -j4 VIEWS_SDC_SIGNOFF=build/r5/signoff/timing`` wrote the
stand-alone constraints of both modes at SS, TT and FF from that sign-off
run::

    port_slack: port delays, 9504 compared, largest difference 0.0000 ps
    port_slack: port slacks, largest difference 0.0020 ps, tolerance 0.5 ps
    handoff: 17 files in build/r5/handoff

``signoff run signoff/batten_mrc_r5.toml --only rebuilt --out
build/r5/signoff/rebuilt`` passed its three items, and failed on the pin
table with the ``cfg_ack`` pin moved by 0.048 um
(``build/r5/signoff/rebuilt_bad``).

Four-read block
---------------

The rules that the derivative's views brought are shared with the four-read
block, so it was built again in the same work folder with ``make final
THREADS=4 NUM_CORES=4``. Its routed DEF has the MD5 of release 1.4
(f8e904f5), and ``make views`` passed every check, with the core clock and
the core reset's bound at 1,000 ps. The pin order, the pin table and the
copies of both mode constraints equal ``doc/pt_pin_order.txt``,
``doc/pin_table_1_1.txt`` and the constraints byte for byte, and ``make
power_table`` on the routed netlist wrote ``doc/power_table.rst`` exactly.

Not run
-------

The whole sign-off command and ``make r5-signoff``, so the hand-off above
used the slack, electrical and clocks checks' run in place of the whole
run's. The project's checks other than the power table, the scan shift
simulation and the equivalence check were not run on this layout. The figures
are those of a first-pass layout, to be replaced by the release build.
