# Clock insertion and skew at the registers and SRAMs of each clock, at every corner, midway
# between early and late arrival as the port budgets count it.

proc clock_pin_arrival {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc block_masters {} {
    set names {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] { if {[$master isBlock]} { lappend names [$master getName] } }
    }
    return $names
}

# mean arrival at the registers of a clock at one corner, SRAMs and clock gates left out
proc register_mean_arrival {clock scene} {
    set blocks [block_masters]
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {$master in $blocks || [string match ICG* $master]} continue
        set time [clock_pin_arrival $pin $scene $clock]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { error "register_mean_arrival: no arrival on $clock at $scene" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc clock_report {file} {
    set report [open $file w]
    set scenes [lmap scene [sta::scenes] { $scene name }]
    if {![llength $scenes]} { error "clock_report: no corners are loaded" }
    set blocks [block_masters]
    foreach clock [lmap item [all_clocks] { get_name $item }] {
        set registers {}
        set macros {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell ref_name] in $blocks} {
                lappend macros $pin
            } elseif {![string match ICG* [get_property $cell ref_name]]} {
                lappend registers $pin
            }
        }
        if {![llength $registers]} { error "clock_report: $clock reaches no register" }
        foreach scene $scenes {
            set times {}
            foreach pin $registers {
                set time [clock_pin_arrival $pin $scene $clock]
                if {$time ne ""} { lappend times $time }
            }
            if {![llength $times]} { error "clock_report: no arrival on $clock at $scene" }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $report [format "%-10s %-5s registers %5d  insertion mean %6.1f  min %6.1f  max %6.1f  spread %5.1f" \
                $clock $scene [llength $times] $mean $low $high [expr {$high - $low}]]
            foreach pin $macros {
                set time [clock_pin_arrival $pin $scene $clock]
                if {$time eq ""} { set time nan }
                puts $report [format "%-10s %-5s   SRAM %-40s arrival %6.1f  from mean %6.1f" \
                    $clock $scene [get_full_name $pin] $time [expr {$time - $mean}]]
            }
        }
        with_output_to_variable skew { report_clock_skew -clock $clock -digits 1 }
        puts $report $skew
        with_output_to_variable skew { report_clock_skew -hold -clock $clock -digits 1 }
        puts $report $skew
    }
    close $report
    set handle [open $file]
    puts [read $handle]
    close $handle
}
