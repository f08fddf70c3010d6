# VIEWS_LIBERTY (one corner), VIEWS_NETLIST, VIEWS_TOP, VIEWS_SPEF, VIEWS_SDC, VIEWS_CORNER,
# VIEWS_OUT and VIEWS_READ come from the environment. The stand-alone constraints are read in a
# fresh session, as the chip's timing tool reads them. VIEWS_OUT gets the worst path of every
# endpoint that starts or ends at a port, as sign-off lists it, and the clock arrival at every
# register, all in ns. VIEWS_READ gets the constraints as the timer holds them.
set faults {}

# stand-alone text
set source [open $::env(VIEWS_SDC)]
set text [read $source]
close $source
foreach line [split $text \n] {
    if {[string match "#*" [string trim $line]]} continue
    if {[regexp {^\s*(source|include)\s|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
        lappend faults "constraints: needs another file: [string trim $line]"
    }
}
if {![regexp -line "^# .* at the $::env(VIEWS_CORNER) corner" $text]} {
    lappend faults "constraints: no line names the $::env(VIEWS_CORNER) corner"
}

# design, constraints, parasitics
foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
sta::redirect_string_begin
set failed [catch { read_sdc $::env(VIEWS_SDC) } message]
set messages [sta::redirect_string_end]
if {$failed} { lappend faults "constraints: $message" }
foreach line [split $messages \n] {
    if {[string match Warning* $line] || [string match Error* $line]} { lappend faults "constraints: $line" }
}
read_spef $::env(VIEWS_SPEF)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { lappend faults "constraints: [get_name $clock] is not propagated" }
}
puts "constraints [file tail $::env(VIEWS_SDC)]: clocks [join [lmap clock [all_clocks] { get_name $clock }] {, }]"

# Properties come with three decimals, so they are read in ps and written in ns.
set_cmd_units -time ps

# port paths
set out [open $::env(VIEWS_OUT) w]
set count 0
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        if {[string first / $start] >= 0 && [string first / $finish] >= 0} continue
        puts $out [join [list slack $side [format %.6f [expr {[get_property $end slack] / 1000.0}]] $finish $start] \t]
        incr count
    }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[catch {
        set early [expr {[get_property $pin arrival_min_rise] / 1000.0}]
        set late [expr {[get_property $pin arrival_max_rise] / 1000.0}]
    }]} continue
    puts $out [join [list arrival [get_full_name $pin] [format %.6f $early] [format %.6f $late]] \t]
}
close $out
set_cmd_units -time ns
write_sdc -no_timestamp -digits 6 $::env(VIEWS_READ)
puts "port paths: $count endpoints"
if {!$count} { lappend faults "no endpoint starts or ends at a port" }

foreach fault [lrange $faults 0 19] { puts "check_sdc: $fault" }
if {[llength $faults]} { error "check_sdc: [llength $faults] faults" }
puts "check_sdc: PASS"
