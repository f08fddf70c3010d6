# VIEWS_SLOW_LIBERTY, VIEWS_FAST_LIBERTY, VIEWS_PORTS and VIEWS_WORK come from the environment.
# Both models are read, their pins and arcs checked, and the fast one must be the faster at
# every output.
source [file join [file dirname [info script]] rtl_ports.tcl]
lassign [rtl_ports] top ports
set faults {}

foreach corner {slow fast} {
    set file $::env(VIEWS_[string toupper $corner]_LIBERTY)
    read_liberty $file
    set library [lindex [get_libs -quiet [file rootname [file tail $file]]] 0]
    if {$library eq ""} { error "check_liberty: $file does not hold a library named after the file" }
    set cells [get_lib_cells -quiet [get_name $library]/*]
    if {[llength $cells] != 1} { error "check_liberty: $file holds [llength $cells] cells, not one" }
    set cell [lindex $cells 0]
    set library_name($corner) [get_name $library]
    if {[get_name $cell] ne $top} { lappend faults "$library_name($corner) models [get_name $cell], not $top" }

    # pins
    set pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        set members [list $port]
        if {[$port is_bus]} {
            set members {}
            set bits [$port member_iterator]
            while {[$bits has_next]} { lappend members [$bits next] }
            $bits finish
        }
        foreach member $members { dict set pins [get_name $member] [sta::liberty_port_direction $member] }
    }
    $iterator finish
    lappend faults {*}[port_faults "Liberty $library_name($corner)" $pins]

    # arcs: a setup check on every data input, a clock-to-output arc at every output
    set checked {}
    set driven {}
    set clocks {}
    set hold {}
    foreach arcs [$cell timing_arc_sets] {
        set to [get_name [$arcs to]]
        switch [$arcs role] {
            setup { dict set checked $to 1; dict set clocks [get_name [$arcs from]] 1 }
            hold { dict set hold $to 1 }
            "Reg Clk to Q" - combinational { dict set driven $to 1 }
        }
    }
    dict for {name direction} $pins {
        if {$direction eq "input" && ![dict exists $clocks $name] && ![dict exists $checked $name]} {
            lappend faults "$library_name($corner): input $name has no setup check"
        }
        if {$direction eq "output" && ![dict exists $driven $name]} {
            lappend faults "$library_name($corner): output $name has no arc"
        }
    }
    set unheld {}
    foreach name [dict keys $checked] {
        if {![dict exists $hold $name]} { lappend unheld $name }
    }
    puts "Liberty $library_name($corner): clocks [dict keys $clocks], [dict size $checked] inputs with setup,\
        [dict size $driven] outputs with arcs, inputs without hold: $unheld"
}

# the block instantiated alone, timed with the slow and the fast model
set wrapper [file join $::env(VIEWS_WORK) ${top}_views.v]
set file [open $wrapper w]
puts $file "module ${top}_views ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
    set width [llength [dict get $port bits]]
    puts $file "    [dict get $port direction] [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $file "    $top block ([join [lmap name [dict keys $ports] { string cat . $name ( $name ) }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${top}_views
foreach clock [dict keys $clocks] {
    create_clock -name $clock -period 1000 [get_ports $clock]
}
define_scene slow -mode default -liberty $library_name(slow)
define_scene fast -mode default -liberty $library_name(fast)

set slower 0
foreach corner {slow fast} {
    foreach end [find_timing_paths -path_delay max -scenes $corner -to [all_outputs] -unconstrained \
            -group_path_count 100000 -endpoint_path_count 1] {
        dict set arrival [get_full_name [$end pin]] $corner [$end data_arrival_time]
    }
}
dict for {name times} $arrival {
    if {![dict exists $times fast] || ![dict exists $times slow]} {
        lappend faults "output $name is not timed at both corners"
    } elseif {[dict get $times fast] >= [dict get $times slow]} {
        incr slower
        if {$slower <= 10} { lappend faults "output $name is no faster in the fast model" }
    }
}
puts "clock to output: [dict size $arrival] outputs timed, $slower of them no faster in the fast model"

foreach fault $faults { puts "check_liberty: $fault" }
if {[llength $faults]} { error "check_liberty: [llength $faults] faults" }
puts "check_liberty: PASS"
