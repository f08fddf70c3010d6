# CHECK_DB, CHECK_SDC, CHECK_MODE (flow, func or shift), CHECK_REPORT and KIT_SLOW_LIBS come
# from the environment.
foreach library $::env(KIT_SLOW_LIBS) { read_liberty $library }
read_db $::env(CHECK_DB)

# names that match nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ${command}_unchecked
    proc $command {args} [string map [list COMMAND $command] {
        set found [COMMAND_unchecked {*}$args]
        if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
set mode $::env(CHECK_MODE)
if {$mode eq "flow"} { set ::scan_en_free 1 }
read_sdc $::env(CHECK_SDC)

set report [open $::env(CHECK_REPORT) w]
set failed 0
foreach query $::unmatched {
    puts $report "matches nothing: $query"
    incr failed
}

# gaps
# Spare flops have their clock pins tied low until a change puts them to use, so they are the only
# unclocked registers allowed.
with_output_to_variable gaps { check_setup -verbose }
set section ""
set unclocked 0
set listed 0
foreach line [split $gaps \n] {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unclocked register/latch pins?\.} $line -> unclocked]} {
        set section unclocked
    } elseif {[string match Warning* $line]} {
        set section other
        puts $report "gap: $line"
        incr failed
    } elseif {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> pin]} {
        incr listed
        if {![string match spare_*/CLK $pin]} {
            puts $report "gap: unclocked register pin $pin"
            incr failed
        }
    }
}
if {$listed != $unclocked} {
    puts $report "gap: $unclocked unclocked register pins, but $listed listed"
    incr failed
}
puts $report $gaps
close $report
if {$failed} { error "check_constraints: $mode mode has $failed faults, see $::env(CHECK_REPORT)" }
puts "check_constraints: $mode mode clean"
