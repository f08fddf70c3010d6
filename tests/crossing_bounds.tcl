# tclsh tests/crossing_bounds.tcl SDC
#
# Prints, as plusargs of tests/crossing_delay_tb.v, the clock periods and the longest delay that the
# SDC allows on each wire that crosses between the register port's front end and core. The SDC is
# run with stand-ins for the timing commands: clock periods come from create_clock, and each
# set_max_delay is kept with its -from and -to. A wire's bound is that of the most specific
# set_max_delay that covers it (pins or cells at both ends, then at one, then clocks, then none), the
# smallest where several are as specific, as the timer takes them.
#
# Fails, printing nothing on standard output, if the SDC does not run, if a clock is missing, or if a
# wire has no bound. CORE_PERIOD_PS in the environment is read by the SDC itself.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh tests/crossing_bounds.tcl SDC"
    exit 2
}
set sdc [lindex $argv 0]

# The crossing wires: name, launching clock, launching register, capturing clock, capturing pin.
# Register and pin names are those of the flat layout.
set wires {
    up      core_clk   {u_register_port/u_core/up$_SDFF_PP0_}
            fabric_clk {u_register_port/u_front/u_up_sync/stage1$_SDFF_PP0_/D}
    ack     core_clk   {u_register_port/u_core/ack$_SDFF_PP0_}
            fabric_clk {u_register_port/u_front/u_ack_sync/stage1$_SDFF_PP0_/D}
    rdata   core_clk   {u_registers/rdata}
            fabric_clk {u_register_port/u_front/cfg_rdata/D}
    request fabric_clk {u_register_port/u_front/request$_SDFF_PP0_}
            core_clk   {u_register_port/u_core/u_request_sync/stage1$_SDFF_PP0_/D}
    confirm fabric_clk {u_register_port/u_front/confirm$_SDFF_PP0_}
            core_clk   {u_register_port/u_core/u_confirm_sync/stage1$_SDFF_PP0_/D}
    held    fabric_clk {u_register_port/u_front/held_wdata}
            core_clk   {u_register_port/u_core/acc_wdata/D}
}

# stand-ins
set ::periods {}
set ::bounds {}
proc create_clock {args} {
    set period ""
    set name ""
    for {set i 0} {$i < [llength $args]} {incr i} {
        switch -- [lindex $args $i] {
            -period { set period [lindex $args [incr i]] }
            -name { set name [lindex $args [incr i]] }
            -waveform { incr i }
        }
    }
    if {$name eq "" || $period eq ""} { error "create_clock without -name or -period: $args" }
    dict set ::periods $name $period
}
proc get_clocks {args} { lmap name [lindex $args end] { list clock $name } }
proc get_ports {args} { lmap name [lindex $args end] { list port $name } }
proc get_pins {args} { lmap name [lindex $args end] { list pin $name } }
proc get_cells {args} { lmap name [lindex $args end] { list cell $name } }
proc get_lib_cells {args} { list }
proc all_inputs {args} { list }
proc all_outputs {args} { list }
proc all_clocks {args} { lmap name [dict keys $::periods] { list clock $name } }
proc at_mean_arrival {clock} { list -clock $clock }
foreach command {set_clock_uncertainty set_case_analysis set_driving_cell set_load set_timing_derate
                 set_input_delay set_output_delay set_false_path set_multicycle_path set_max_transition
                 set_max_fanout set_max_capacitance set_propagated_clock set_clock_latency
                 set_disable_timing set_clock_groups} {
    proc $command {args} {}
}
rename source tcl_source
proc source {file} {
    # the sign-off's port budget procedures need a timer; at_mean_arrival above stands in
    if {[file tail $file] eq "sdc.tcl" && [string match /opt/signoff/* $file]} return
    uplevel #0 [list tcl_source $file]
}
proc set_max_delay {args} {
    set value ""
    set from {}
    set to {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -from { set from [lindex $args [incr i]] }
            -to { set to [lindex $args [incr i]] }
            -ignore_clock_latency {}
            default {
                if {[string is double -strict $word] && $value eq ""} {
                    set value $word
                } else {
                    error "set_max_delay: cannot read '$word' in: $args"
                }
            }
        }
    }
    if {$value eq ""} { error "set_max_delay without a value: $args" }
    lappend ::bounds [list $value $from $to]
}

if {[catch {uplevel #0 [list tcl_source $sdc]} message]} {
    puts stderr "crossing_bounds: $sdc does not run: $message"
    exit 1
}

# How an end of a set_max_delay covers a wire's end: 4 by its register or pin, 2 by its clock, 1 with
# no -from or -to, 0 not at all.
proc covers {objects clock name} {
    if {![llength $objects]} { return 1 }
    set best 0
    foreach object $objects {
        lassign $object kind pattern
        switch -- $kind {
            clock { if {$pattern eq $clock && $best < 2} { set best 2 } }
            cell - pin {
                if {$pattern eq $name || [string match $pattern $name]} { set best 4 }
            }
        }
    }
    return $best
}

set output {}
foreach clock {core_clk fabric_clk} {
    if {![dict exists $::periods $clock]} {
        puts stderr "crossing_bounds: $sdc creates no clock $clock"
        exit 1
    }
}
lappend output "+core_period_ps=[dict get $::periods core_clk]" "+fabric_period_ps=[dict get $::periods fabric_clk]"
foreach {wire from_clock from_name to_clock to_name} $wires {
    set best_rank 0
    set bound ""
    foreach entry $::bounds {
        lassign $entry value from to
        set from_rank [covers $from $from_clock $from_name]
        set to_rank [covers $to $to_clock $to_name]
        if {!$from_rank || !$to_rank} continue
        set rank [expr {$from_rank + $to_rank}]
        if {$rank > $best_rank || ($rank == $best_rank && $value < $bound)} {
            set best_rank $rank
            set bound $value
        }
    }
    if {$bound eq ""} {
        puts stderr "crossing_bounds: no set_max_delay in $sdc bounds the $wire wire ($from_clock to $to_clock)"
        exit 1
    }
    lappend output "+${wire}_ps=[expr {round($bound)}]"
}
puts [join $output " "]
