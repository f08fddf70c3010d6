Release 1.4
===========

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, from the sign-off
command's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``
of its output folder) in the sign-off build with the record, whose record
and power table commit 2cd7384 holds. Arrival and clock figures are from the
report: the launch clock at the start register's clock pin, the data at the
end pin, and the capture clock at the end register's clock pin, one period
later for setup.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Start
     - End
     - What it is
   * - functional, SS, setup
     - +32.1 ps
     - ``u_combiner/s_weight[0]``
     - ``u_combiner/d1_partial[9]``, D
     - division steps 1 and 2 of the combiner, 37 cells from the weight sum
       into the first division stage; launch clock 232.9 ps, data at
       1,142.4 ps, capture clock at 1,197.0 ps with 30 ps of uncertainty
   * - functional, SS, hold
     - +24.0 ps
     - ``u_combiner/u_serializer/occupied[0]``
     - ``u_pass/weight[1].u_weight/weight_7[20]``, SI
     - a scan link between the combiner's serializer and a weight lane, 8
       cells
   * - functional, FF, setup
     - +264.3 ps
     - ``s_axis_tuser[2]``
     - ``u_input/s_axis_tready``, D
     - the sample input's budget of 500 ps into the ready register, through
       its HB3 port buffer
   * - functional, FF, hold
     - +6.6 ps
     - ``u_pass/scanner[0].u_scan/base_part[61]``
     - ``u_pass/scanner[0].u_scan/base_part[80]``, SI
     - a scan link inside defect scanner 0, 8 cells; launch clock 118.9 ps,
       capture clock 145.2 ps
   * - shift, SS, setup
     - +818.7 ps
     - ``u_register_port/u_front/held_wdata[25]``
     - ``u_register_port/u_core/acc_wdata[25]``, D
     - the register port's held write data into the core, bounded by its
       maximum delay of 1.000 ns (one core period, the crossing's bound)
   * - shift, SS, hold
     - +24.0 ps
     - ``u_combiner/u_serializer/occupied[0]``
     - ``u_pass/weight[1].u_weight/weight_7[20]``, SI
     - the same scan link as in the functional mode
   * - shift, FF, setup
     - +907.2 ps
     - ``u_register_port/u_front/held_wdata[25]``
     - ``u_register_port/u_core/acc_wdata[25]``, D
     - the same crossing as at SS
   * - shift, FF, hold
     - +6.6 ps
     - ``u_pass/scanner[0].u_scan/base_part[61]``
     - ``u_pass/scanner[0].u_scan/base_part[80]``, SI
     - the same scan link as in the functional mode

At TT the worst setup is +204.0 ps (``s_axis_tuser[2]`` into
``s_axis_tready``) and the worst hold +14.0 ps (``u_viterbi/dec_valid`` into
``u_viterbi/product_rel[1]``). Hold is timed on the scan inputs in both modes,
and the report's five worst hold ends of each clock at FF are all scan
links between neighbouring flops: +6.6 to +7.5 ps on ``core_clk`` and +7.2
to +8.9 ps on ``fabric_clk``, those in the pass-through's east stage.

Release build
-------------

The build from a clean checkout of the release commit is recorded below once
it has run.
