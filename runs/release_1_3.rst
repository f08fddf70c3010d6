Release 1.3
===========

``make signoff`` ran on a clean checkout of commit bcf6622, in a folder of its
own beside the locked limits, with an empty ``build/`` and 8 layout threads,
in 133 minutes (678 minutes of processor time). It first built release 1.2:
synthesis (48,518 cells) and the layout to GDS, whose routed DEF has the MD5
sum of release 1.2's
(``9360b4c60014ba5c7d357db1d9402f45``), then its views, power table, the
sign-off command on ``signoff/batten_mrc.toml``, the project's checks, the
scan shift and the hand-off in ``build/handoff``:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  slack        36 of 36 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 558 s
   PASS  gatesim      24 of 24 items passed, 924 s
   PASS  drc          3 of 3 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 1108 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS batten_mrc: 30 passed; not applicable: frozen, antenna, levels, faults
   power_ratios: FAIL, tworead at 87.3% of full load, above 65%
   gated_share: PASS, 99.6% of the own flip-flops are gated (at least 90%)
   vt_share: PASS, 3.3% of the standard cells are SLVT (at most 25%)
   reset_xcheck: PASS on the rtl
   reset_xcheck: PASS on the netlist
   release_targets: full-load cell power at TT                 12.19 mW  at most 11.6 mW    MISSED
   release_targets: two-read share                                87.3%  under 87.4%        pass
   release_targets: hold buffers                     683 of 53359 cells  at most 1000       pass
   scan_shift: PASS
   handoff: 17 files in build/handoff

It then built release 1.3: the patched copy and its synthesis, the ECO layout
from the release 1.2 database, its views into ``build/views13``, the power
table, the sign-off command on ``signoff/batten_mrc_eco.toml`` with the record
compared, the hand-off in ``build/handoff13``, the project's checks, the mask
comparison, the equivalence check, the changed nets' timing against sign-off
and the scan shift. The ECO layout's routed DEF has the same MD5 sum as that
of the run that wrote the record (``4ad912315828ff4bda8bbcbc047d73f9``), and
the changed nets' slacks against sign-off came out as in runs/eco_1_3.rst:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 283 s
   PASS  slack        36 of 36 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  frozen       19 of 19 items passed, 500 s
   PASS  lvs          7 of 7 items passed, 659 s
   PASS  gatesim      24 of 24 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 1249 s
   PASS  mutants      2 of 2 items passed, 1253 s
   PASS  rtl          7 of 7 items passed, 1359 s
   PASS  ir           2 of 2 items passed, 1372 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS batten_mrc_eco: 31 passed; not applicable: antenna, levels, faults
   check_sdc: PASS (six times, both modes at SS, TT and FF)
   port_slack: port delays, 9504 compared, largest difference 0.0000 ps
   port_slack: port slacks, largest difference 0.0030 ps, tolerance 0.5 ps
   handoff: 17 files in build/handoff13
   power_ratios: FAIL, tworead at 87.3% of full load, above 65%
   gated_share: PASS, 99.6% of the own flip-flops are gated (at least 90%)
   vt_share: PASS, 3.3% of the standard cells are SLVT (at most 25%)
   reset_xcheck: PASS on the rtl
   reset_xcheck: PASS on the netlist
   release_targets: full-load cell power at TT                 12.19 mW  at most 11.6 mW    MISSED
   release_targets: two-read share                                87.3%  under 87.4%        pass
   release_targets: hold buffers                     683 of 53359 cells  at most 1000       pass
   release_targets: full-load change                           +0.00 mW  within 0.05 mW     pass
   mask_changes: 25 layers compared, changed: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing
   mask_changes: PASS
   eco equivalence: verdict: EQUIVALENT (exit 0)
   scan_chains: chain 3 on core_clk, 977 flops traced, 977 listed, scan_out inverted
   scan_chains: 8466 scan flops, 8466 in chains, 33 spare flops left out
   SCAN PASS 9 chains flushed together in 3059 shifts
   signoff-eco: failed: checks
   signoff: failed: checks,release 1.3

The build failed on the project's checks alone, in both configurations, as
the release expects: on ``power_ratios`` (two-read recovery at 87.3% against
65%) and on the 11.6 mW full-load goal of release 1.2 in ``release_targets``.
The release 1.3 target on full-load power, within 0.05 mW of release 1.2's
12.19 mW, passed.

Not run in this build: the extra mutant draws (runs/mutants.rst has them, on
the working tree), the picture of the change (``make eco-picture``) and the
continuous-integration command.

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, as sign-off reports
them, in the release build of release 1.2 (commit eb36fb6) and in this one's
ECO configuration. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Release
     - Mode
     - Check
     - Start
     - End
     - Slack
   * - 1.2
     - func
     - setup at SS
     - ``u_combiner/d1_partial[1]$_SDFFE_PP0P_/QN``
     - ``u_combiner/u_result_ring/g_entry[2].data[3]$_SDFFE_PP0P_/D``
     - +46.4
   * - 1.3
     - func
     - setup at SS
     - ``u_combiner/d1_partial[1]$_SDFFE_PP0P_/QN``
     - ``u_combiner/u_result_ring/g_entry[2].data[3]$_SDFFE_PP0P_/D``
     - +46.4
   * - 1.2
     - func
     - hold at SS
     - ``pt_in[136]``
     - ``u_pass_through/west_stage[136]$_DFF_P_/D``
     - +24.4
   * - 1.3
     - func
     - hold at SS
     - ``pt_in[136]``
     - ``u_pass_through/west_stage[136]$_DFF_P_/D``
     - +24.4
   * - 1.2
     - func
     - setup at FF
     - ``s_axis_tvalid``
     - ``u_input/beat_data[56]$_SDFFE_PP0P_/D``
     - +359.9
   * - 1.3
     - func
     - setup at FF
     - ``s_axis_tvalid``
     - ``u_input/beat_data[56]$_SDFFE_PP0P_/D``
     - +359.6
   * - 1.2
     - func
     - hold at FF
     - ``pt_in[36]``
     - ``u_pass_through/west_stage[36]$_DFF_P_/D``
     - +7.3
   * - 1.3
     - func
     - hold at FF
     - ``pt_in[36]``
     - ``u_pass_through/west_stage[36]$_DFF_P_/D``
     - +7.3
   * - 1.2
     - shift
     - setup at SS
     - ``u_register_port/u_front/held_addr[1]$_DFFE_PP_/QN``
     - ``u_register_port/u_core/acc_addr[1]$_DFFE_PP_/D``
     - +911.6
   * - 1.3
     - shift
     - setup at SS
     - ``u_register_port/u_front/held_addr[1]$_DFFE_PP_/QN``
     - ``u_register_port/u_core/acc_addr[1]$_DFFE_PP_/D``
     - +909.7
   * - 1.2
     - shift
     - hold at SS
     - ``pt_in[136]``
     - ``u_pass_through/west_stage[136]$_DFF_P_/D``
     - +24.4
   * - 1.3
     - shift
     - hold at SS
     - ``pt_in[136]``
     - ``u_pass_through/west_stage[136]$_DFF_P_/D``
     - +24.4
   * - 1.2
     - shift
     - setup at FF
     - ``u_register_port/u_front/held_addr[1]$_DFFE_PP_/QN``
     - ``u_register_port/u_core/acc_addr[1]$_DFFE_PP_/D``
     - +1009.6
   * - 1.3
     - shift
     - setup at FF
     - ``u_register_port/u_front/held_addr[1]$_DFFE_PP_/QN``
     - ``u_register_port/u_core/acc_addr[1]$_DFFE_PP_/D``
     - +1008.8
   * - 1.2
     - shift
     - hold at FF
     - ``pt_in[36]``
     - ``u_pass_through/west_stage[36]$_DFF_P_/D``
     - +7.3
   * - 1.3
     - shift
     - hold at FF
     - ``pt_in[36]``
     - ``u_pass_through/west_stage[36]$_DFF_P_/D``
     - +7.3

Every worst path of release 1.3 is that of release 1.2, within 2 ps, and none
passes through a net that the ECO changed.
