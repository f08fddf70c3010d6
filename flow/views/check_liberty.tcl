# VIEWS_SLOW_LIBERTY, VIEWS_FAST_LIBERTY, VIEWS_KIT_LIBERTY (the kit's, slow corner), VIEWS_SDC,
# VIEWS_SLOW_ARRIVAL, VIEWS_PORTS and VIEWS_WORK come from the environment.
# Both models are read, their pins and arcs checked, and the fast one must be the faster at
# every output. The slow model must then fit every port budget of the functional constraints.
source [file join [file dirname [info script]] rtl_ports.tcl]
lassign [rtl_ports] top ports
set bits [rtl_port_bits]
set faults {}

# clocks, budgets, drivers and loads of a constraints file, read with stand-ins for the timing
# commands
proc read_budgets {sdc bits} {
    set reader [interp create]
    $reader eval [list set port_bits $bits]
    $reader eval {
        set clocks {}
        set budgets {}
        set bounded {}
        set constant {}
        set driver {}
        set load {}
        proc unknown {args} {}

        # The sign-off helper only places the budgets at the mean clock arrival, which the check
        # adds itself.
        proc source {file} {
            if {[string match /opt/signoff/* $file]} return
            set channel [open $file]
            set text [read $channel]
            close $channel
            uplevel #0 $text
        }
        proc at_mean_arrival {clock} { list -clock $clock }

        proc get_ports {args} {
            set found {}
            foreach pattern [lindex $args end] {
                set matched [lsearch -all -inline [dict keys $::port_bits] [string map {[ \\[ ] \\]} $pattern]]
                if {![llength $matched]} { error "no port matches $pattern" }
                lappend found {*}$matched
            }
            return $found
        }
        proc all_inputs {} { dict keys [dict filter $::port_bits value input] }
        proc all_outputs {} { dict keys [dict filter $::port_bits value output] }
        proc get_clocks {args} { lmap name [lindex $args end] { string cat clock: $name } }

        proc create_clock {args} {
            set name [lindex $args [lsearch -exact $args -name]+1]
            dict set ::clocks $name period [lindex $args [lsearch -exact $args -period]+1]
            dict set ::clocks $name port [lindex $args end]
        }
        proc set_clock_uncertainty {args} {
            if {[lindex $args 0] eq "-setup"} {
                foreach clock [lindex $args end] { dict set ::clocks [string map {clock: {}} $clock] setup [lindex $args 1] }
            }
        }
        proc set_case_analysis {args} { lappend ::constant {*}[lindex $args end] }
        proc set_driving_cell {args} { set ::driver [lrange $args 0 end-1] }
        proc set_load {args} { set ::load [lindex $args 0] }
        proc set_max_delay {args} {
            set from [lsearch -exact $args -from]
            if {$from >= 0} {
                foreach name [lindex $args $from+1] {
                    if {![string match clock:* $name]} { lappend ::bounded $name }
                }
            }
        }

        # port delays, with the maximum kept
        proc record {direction arguments} {
            set clock ""
            set values {}
            for {set index 0} {$index < [llength $arguments]} {incr index} {
                set word [lindex $arguments $index]
                switch -- $word {
                    -clock { set clock [string map {clock: {}} [lindex $arguments [incr index]]] }
                    -reference_pin { incr index }
                    -min { return }
                    -max - -add_delay - -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included {}
                    default { lappend values $word }
                }
            }
            lassign $values delay objects
            foreach port $objects { dict lappend ::budgets $port [list $direction $clock $delay] }
        }
        proc set_input_delay {args} { record input $args }
        proc set_output_delay {args} { record output $args }
    }
    if {[catch { $reader eval [list source $sdc] } message]} { error "check_liberty: $sdc: $message" }
    set result [$reader eval { list $clocks $budgets [concat $bounded $constant] $driver $load }]
    interp delete $reader
    return $result
}
lassign [read_budgets $::env(VIEWS_SDC) $bits] clocks budgets exempt driver load
if {![dict size $clocks]} { error "check_liberty: $::env(VIEWS_SDC) defines no clock" }
set clock_ports [concat {*}[lmap clock [dict keys $clocks] { dict get $clocks $clock port }]]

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
            set member_iterator [$port member_iterator]
            while {[$member_iterator has_next]} { lappend members [$member_iterator next] }
            $member_iterator finish
        }
        foreach member $members { dict set pins [get_name $member] [sta::liberty_port_direction $member] }
    }
    $iterator finish
    lappend faults {*}[port_faults "Liberty $library_name($corner)" $pins]

    # arcs: a setup check on every data input, a clock-to-output arc at every output
    set checked {}
    set driven {}
    set setup_clocks {}
    set output_clocks {}
    set hold {}
    foreach arcs [$cell timing_arc_sets] {
        set to [get_name [$arcs to]]
        switch [$arcs role] {
            setup { dict set checked $to 1; dict incr setup_clocks [get_name [$arcs from]] }
            hold { dict set hold $to 1 }
            "Reg Clk to Q" { dict set driven $to 1; dict incr output_clocks [get_name [$arcs from]] }
            combinational { dict set driven $to 1 }
        }
    }

    # every clock of the constraints, with its own checks and arcs
    foreach clock $clock_ports {
        if {![dict exists $pins $clock]} {
            lappend faults "$library_name($corner) has no clock $clock"
            continue
        }
        if {![get_property [get_lib_pins [get_name $library]/$top/$clock] is_clock]} {
            lappend faults "$library_name($corner): $clock is not a clock pin"
        }
        foreach {arcs kind} {setup_clocks "setup checks" output_clocks "clock-to-output arcs"} {
            if {![dict exists [set $arcs] $clock]} { lappend faults "$library_name($corner): $clock has no $kind" }
        }
    }
    dict for {name direction} $pins {
        if {$direction eq "input" && $name ni $clock_ports && ![dict exists $checked $name]} {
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
    puts "Liberty $library_name($corner): clocks [dict keys $setup_clocks], [dict size $checked] inputs with setup,\
        [dict size $driven] outputs with arcs, inputs without hold: $unheld"
    foreach clock $clock_ports {
        puts "Liberty $library_name($corner): $clock with\
            [expr {[dict exists $setup_clocks $clock] ? [dict get $setup_clocks $clock] : 0}] setup checks and\
            [expr {[dict exists $output_clocks $clock] ? [dict get $output_clocks $clock] : 0}] clock-to-output arcs"
    }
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
foreach library $::env(VIEWS_KIT_LIBERTY) {
    read_liberty $library
}
set kit_libraries [lmap library [get_libs *] { get_name $library }]
set kit_libraries [lsearch -all -inline -not -exact $kit_libraries $library_name(slow)]
set kit_libraries [lsearch -all -inline -not -exact $kit_libraries $library_name(fast)]
read_verilog $wrapper
link_design ${top}_views
dict for {clock clock_data} $clocks {
    create_clock -name $clock -period [dict get $clock_data period] [get_ports [dict get $clock_data port]]
    set_clock_uncertainty -setup [dict get $clock_data setup] [get_clocks $clock]
}
# Propagated clocks take the models' arcs as written. With ideal ones the timer takes each model's
# own clock tree delay off its arcs.
set_propagated_clock [all_clocks]
define_scene slow -mode default -liberty [list $library_name(slow) {*}$kit_libraries]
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

# port budgets in the slow model
# A budget counts from the registers' mean clock arrival, which the model's own session measured
# from an ideal edge at the clock pin. An input's data therefore reaches the pin at that arrival
# plus its budget, and an output's receiver is clocked at the period plus that arrival, less its
# budget.
set file [open $::env(VIEWS_SLOW_ARRIVAL)]
set mean_arrival [read $file]
close $file
foreach clock [dict keys $clocks] {
    if {![dict exists $mean_arrival $clock]} { error "check_liberty: $::env(VIEWS_SLOW_ARRIVAL) has no arrival of $clock" }
    puts "clock $clock: period [dict get $clocks $clock period] ps, setup uncertainty\
        [dict get $clocks $clock setup] ps, mean arrival [dict get $mean_arrival $clock] ps"
}
puts "budget: none for [lsort -unique $exempt], bounded by a maximum delay or held by case analysis"
set data_inputs {}
foreach {name direction} $bits {
    if {$name in $clock_ports} continue
    if {$name in $exempt} continue
    if {![dict exists $budgets $name]} {
        lappend faults "$name has no budget in $::env(VIEWS_SDC)"
        continue
    }
    set add {}
    foreach budget [dict get $budgets $name] {
        lassign $budget direction clock delay
        if {$direction eq "input"} {
            set_input_delay -clock $clock -max [expr {[dict get $mean_arrival $clock] + $delay}] {*}$add [get_ports $name]
            lappend data_inputs $name
        } else {
            set_output_delay -clock $clock -max [expr {$delay - [dict get $mean_arrival $clock]}] {*}$add [get_ports $name]
        }
        set add -add_delay
    }
}
if {[llength $driver]} { set_driving_cell {*}$driver [get_ports [lsort -unique $data_inputs]] }
if {$load ne ""} { set_load $load [all_outputs] }

set margins {}
foreach end [find_timing_paths -path_delay max -scenes slow -from [get_ports [lsort -unique $data_inputs]] \
        -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    regsub {^block/} $name {} name
    dict lappend margins $name [sta::time_sta_ui [$end slack]]
}
foreach end [find_timing_paths -path_delay max -scenes slow -to [all_outputs] \
        -group_path_count 100000 -endpoint_path_count 1] {
    dict lappend margins [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
}
set worst {}
set count {}
dict for {name budget} $budgets {
    if {$name in $exempt} continue
    lassign [lindex $budget 0] direction clock delay
    regsub {_[^_]+(\[\d+\])?$} $name {} group
    set group "$group [expr {$direction eq "input" ? "in" : "out"}]"
    if {![dict exists $margins $name]} {
        lappend faults "$name has a budget but no timed path in $library_name(slow)"
        continue
    }
    set margin [tcl::mathfunc::min {*}[dict get $margins $name]]
    if {$margin < 0} { lappend faults [format "%s misses its budget by %.1f ps in %s" $name [expr {-$margin}] $library_name(slow)] }
    dict incr count $group
    if {![dict exists $worst $group] || $margin < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $margin $name $clock $delay]
    }
}
foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] margin name clock delay
    puts [format "budget %-10s %3d ports on %-10s %5.0f ps, worst margin %6.1f ps at %s" \
        $group [dict get $count $group] $clock $delay $margin $name]
}

foreach fault [lrange $faults 0 19] { puts "check_liberty: $fault" }
if {[llength $faults] > 20} { puts "check_liberty: [expr {[llength $faults] - 20}] more faults" }
if {[llength $faults]} { error "check_liberty: [llength $faults] faults" }
puts "check_liberty: PASS"
