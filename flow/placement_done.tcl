# worst setup and hold path of each clock at each corner
set report $::env(REPORTS_DIR)/3_5_timing.txt
set summary [open $report w]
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
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
