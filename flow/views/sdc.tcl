# VIEWS_LIBERTY (one corner), VIEWS_NETLIST, VIEWS_TOP, VIEWS_SPEF, VIEWS_CONSTRAINTS (one mode),
# VIEWS_MODE, VIEWS_CORNER and VIEWS_OUT come from the environment. Times are in the Liberty's
# unit, picoseconds, as in the constraints.
foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

# constraints up to the port budgets
set source [open $::env(VIEWS_CONSTRAINTS)]
set lines [split [string trimright [read $source] \n] \n]
close $source
set source_line [lsearch -regexp $lines {^\s*source\s}]
if {$source_line < 0} { error "$::env(VIEWS_CONSTRAINTS): no source line ahead of the port budgets" }
set budget_comment [expr {[string match "#*" [lindex $lines $source_line-1]] ? $source_line - 1 : $source_line}]
uplevel #0 [join [lrange $lines 0 $source_line-1] \n]
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# the register nearest each clock's mean arrival
# Macros and clock gates are no sinks of the tree and are left out, as in sign-off. The reference
# register's late arrival starts a -max budget and its early arrival a -min one, which is how the
# timer counts a budget given with -reference_pin.
proc reference {clock} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend arrivals [list [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
    }
    if {![llength $arrivals]} { error "$clock reaches no register" }
    set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 3 }]] / [llength $arrivals]}]
    set ranked [lmap arrival $arrivals { list [expr {abs([lindex $arrival 3] - $mean)}] {*}$arrival }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset pin early late
    return [list $mean $pin $early $late [llength $arrivals]]
}

set clocks {}
foreach line [lrange $lines $source_line end] {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        dict set clocks $name [list $clock {*}[reference $clock]]
    }
}
if {![dict size $clocks]} { error "$::env(VIEWS_CONSTRAINTS): no at_mean_arrival after the source line" }

# stand-alone constraints
proc number {value} { format %.3f $value }

# A number that the constraints derive, such as the core period from CORE_PERIOD_PS, is written
# out as its value, and the line that derives it is left out.
set derived {}
proc derived_line {line} {
    if {![regexp {^\s*set\s+(\w+)\s+\[expr\s} $line -> name]} { return 0 }
    set value [uplevel #0 $line]
    if {![string is double -strict $value]} { error "$::env(VIEWS_CONSTRAINTS): $name is no number: $line" }
    dict set ::derived $name $value
    return 1
}
proc with_numbers {line} {
    dict for {name value} $::derived {
        regsub -all "\\\$$name\\M" $line $value line
    }
    return $line
}
set out [open $::env(VIEWS_OUT) w]
puts $out "# $::env(VIEWS_MODE) mode at the $::env(VIEWS_CORNER) corner, for the routed layout of $::env(VIEWS_TOP)"
puts $out "# Written by flow/views/sdc.tcl from $::env(VIEWS_CONSTRAINTS). The port budgets are numbers for this"
puts $out "# corner alone, so the file needs no other."
puts $out ""
foreach line [lrange $lines 0 $budget_comment-1] {
    if {[derived_line $line]} continue
    set line [with_numbers $line]
    if {[regexp {::env} $line]} { error "$::env(VIEWS_CONSTRAINTS): line not made stand-alone: $line" }
    puts $out $line
}
puts $out "# routed clock tree"
puts $out "set_propagated_clock \[all_clocks\]"
puts $out ""
puts $out [lindex $lines $budget_comment]
puts $out "# Each budget below is counted from the register nearest the clock's mean arrival at this corner:"
puts $out "# its late arrival is added to a -max input delay and its early arrival to a -min one, and both"
puts $out "# are subtracted from the output delays."
dict for {name reference} $clocks {
    lassign $reference clock mean pin early late count
    puts $out "# $clock: mean [number $mean] ps over $count registers, $pin early [number $early] ps, late [number $late] ps"
    puts "reference $::env(VIEWS_MODE) $::env(VIEWS_CORNER) $clock $pin mean [number $mean] early [number $early] late [number $late] registers $count"
}

set pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(.*)$}
foreach line [lrange $lines $source_line+1 end] {
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} continue
    if {[derived_line $line]} continue
    set line [with_numbers $line]
    if {[regexp $pattern $line -> indent command name side budget rest]} {
        if {![dict exists $clocks $name]} { error "$::env(VIEWS_CONSTRAINTS): \$$name is no clock arrival: $line" }
        if {![string is double -strict $budget]} { error "$::env(VIEWS_CONSTRAINTS): budget is no number: $line" }
        lassign [dict get $clocks $name] clock mean pin early late
        set start [expr {$side eq "max" ? $late : $early}]
        set delay [expr {$command eq "set_input_delay" ? $budget + $start : $budget - $start}]
        set line "$indent$command -clock $clock -$side [number $delay]$rest"
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|^\s*source\s|::env} $line]} {
        error "$::env(VIEWS_CONSTRAINTS): line not made stand-alone: $line"
    }
    puts $out $line
}
close $out
puts "sdc: wrote $::env(VIEWS_OUT)"
