# worst setup and hold path of each clock at each corner, with the worst setup path at the slow one
proc timing_summary {file} {
    set summary [open $file w]
    foreach corner {slow fast} {
        foreach clock {core_clk fabric_clk} {
            foreach {side delay} {setup max hold min} {
                with_output_to_variable text {
                    report_checks -path_delay $delay -path_group $clock -scenes $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -format end
                }
                set worst ""
                set total 0.0
                set failing 0
                foreach line [split $text \n] {
                    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} continue
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
                set line [format "%-5s %-10s %-5s worst %s ps, total negative %.1f ps over %d endpoints" \
                    $corner $clock $side $worst $total $failing]
                puts $summary $line
                puts "timing: $line"
            }
        }
    }
    puts $summary ""
    foreach clock {core_clk fabric_clk} {
        with_output_to_variable text { report_checks -path_delay max -path_group $clock -scenes slow -fields {slew cap fanout} }
        puts $summary $text
    }
    close $summary
}

# endpoints that miss hold at the fast corner, by kind of pin, ahead of hold repair
proc hold_endpoints {file} {
    with_output_to_variable text {
        report_checks -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0 -format end
    }
    set kinds {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)$} $line -> endpoint slack]} continue
        set pin [lindex [split $endpoint /] end]
        if {[string match *u_ram* $endpoint]} {
            set kind "SRAM [regsub {\[.*} $pin {}]"
        } elseif {![string match */* $endpoint]} {
            set kind "port"
        } else {
            set kind "register $pin"
        }
        dict incr kinds $kind
        dict lappend worst $kind $slack
    }
    set report [open $file w]
    dict for {kind count} $kinds {
        puts $report [format "%-24s %6d endpoints, worst %7.1f ps" $kind $count [tcl::mathfunc::min {*}[dict get $worst $kind]]]
    }
    close $report
}
