# core clock
# 1.0 GHz, the 4.0 GS/s sample clock divided by four. The five-read derivative sets
# CORE_PERIOD_PS, 1000 from its release 1.6 on (1111, 900 MHz, in release 1.5). The reset and
# crossing bounds and the scan port budgets below are derived from this period.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# functional mode
# Scan shift is off, so every flop takes its functional input and the clock gates follow their enables.
# The layout flow sets scan_en_free and times scan_en as an input instead (scan chains, below).
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its own delays carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# sample input
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 500 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# decision output
set decision_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 450 $decision_outputs
set_output_delay {*}$core_outside -min 0 $decision_outputs
set_input_delay {*}$core_outside -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# register port
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$fabric_outside -max 1100 $register_inputs
set_input_delay {*}$fabric_outside -min 0 $register_inputs
set_output_delay {*}$fabric_outside -max 1100 $register_outputs
set_output_delay {*}$fabric_outside -min 0 $register_outputs

# pass-through bus
set_input_delay {*}$fabric_outside -max 1000 [get_ports {pt_in[*]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {pt_out[*]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {pt_out[*]}]

# resets
# Each reset pin is asynchronous and reaches only the two-flop synchronizer of its own domain.
# The zero input delay only makes the pin a startpoint: the bound of one cycle of that domain
# replaces the clock's requirement and keeps the wire short, and hold does not apply. The core
# reset's bound is the core period; the fabric reset's the fabric period, 2,000 ps.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# crossings
# The clocks are asynchronous and meet only at the register port's level handshake and the core's
# reset state, both behind two-flop synchronizers. Each crossing is bounded by one period of the
# capturing clock, so that the held fields settle before the synchronized level is seen: the core
# period into the core clock and 2,000 ps, the fabric period, into the fabric clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# come-up guard of the register port
# After a core reset the register port's core takes confirm 1 and request 0 from the front end, on
# two samples in a row, as proof that the front end saw it down. A confirmation left from before
# the reset must therefore have fallen, or the request have risen, by the second sample. With the
# reset seen on four core edges, the two samples come four and five core periods after the edge at
# which up fell. The front end may take up's last high level at a fabric edge just before the fall
# arrives, and then drops confirm and raises request two fabric periods later. So the guard holds if
#     d(up) + d(confirm or request) < 5 core periods - 2 fabric periods,
# which is 1,000 ps at 1.0 GHz and 500 MHz. 200 ps of it are kept for both clocks' uncertainty and
# the skew between the flops of each domain (the capturing flop's setup is checked on top), and each
# of the two crossings gets half the rest: 400 ps. The names match the register port in both tops.
# The bounds hold wires, which only the layout has. Synthesis, which reads these constraints with
# ::sdc_for_synthesis set, skips them: read there, they changed the four-read netlist (50,003 cells
# for 49,937) for paths whose layout already meets them by far.
set guard_bound [expr {(5 * $core_period - 2 * 2000 - 200) / 2}]
if {![info exists ::sdc_for_synthesis] || !$::sdc_for_synthesis} {
    # up into the front end's synchronizer
    set_max_delay $guard_bound -ignore_clock_latency \
        -from [get_cells {*u_register_port/u_core/up$_SDFF_PP0_}] \
        -to [get_pins {*u_register_port/u_front/u_up_sync/stage1$_SDFF_PP0_/D}]
    # confirm into the core's synchronizer
    set_max_delay $guard_bound -ignore_clock_latency \
        -from [get_cells {*u_register_port/u_front/confirm$_SDFF_PP0_}] \
        -to [get_pins {*u_register_port/u_core/u_confirm_sync/stage1$_SDFF_PP0_/D}]
    # request into the core's synchronizer
    set_max_delay $guard_bound -ignore_clock_latency \
        -from [get_cells {*u_register_port/u_front/request$_SDFF_PP0_}] \
        -to [get_pins {*u_register_port/u_core/u_request_sync/stage1$_SDFF_PP0_/D}]
}

# scan chains
# The chains shift only in the shift mode, but their ends are timed here too, at a quarter of
# the core period (250 ps of 1,000 ps, 278 ps of 1,111 ps), so that every endpoint stays
# constrained. Chain 8 and scan_en on the fabric clock take the same budget.
set scan_budget [expr {round($core_period / 4.0)}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]
if {[info exists ::scan_en_free] && $::scan_en_free} {
    # The layout flow times scan_en as an input of both clocks, so that it gets a buffer tree and
    # the shift paths get hold repair.
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set_input_delay {*}$fabric_outside -max $scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
}
