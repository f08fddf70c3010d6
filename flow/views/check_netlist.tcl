# VIEWS_LIBERTY (the kit's, one corner), VIEWS_NETLIST, VIEWS_SDC, VIEWS_MODE, VIEWS_SPEF,
# VIEWS_CORE_PERIOD_NS and VIEWS_PORTS come from the environment. The netlist is linked, and the
# parasitics and one mode's constraints are read onto it: every name in them must match.
source [file join [file dirname [info script]] rtl_ports.tcl]
lassign [rtl_ports] top ports
set faults {}

foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $top

# cells and ports
set cells [get_cells -hierarchical *]
set unknown {}
foreach cell $cells {
    if {[get_property $cell liberty_cell] eq "NULL"} { lappend unknown [get_full_name $cell] }
}
if {[llength $unknown]} { lappend faults "[llength $unknown] cells have no library cell, first [lindex $unknown 0]" }
set pins {}
foreach port [get_ports *] {
    dict set pins [get_full_name $port] [get_property $port direction]
}
lappend faults {*}[port_faults "netlist $top" $pins]
puts "netlist $top: [llength $cells] cells"

# parasitics on every net that has a load
read_spef $::env(VIEWS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unloaded 0
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend faults "parasitics: no pin $name"
    } elseif {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
            || [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
        lappend faults "parasitics: the net of $name has loads but no parasitics"
    } else {
        incr unloaded
    }
}
regexp -line {^Found (\d+) unannotated drivers} $report -> unannotated
puts "parasitics: $unannotated drivers without parasitics, $unloaded of them driving nothing"

# constraints, read as sign-off reads them on the routed block, with no warning
set ::clock_tree_built 1
sta::redirect_string_begin
if {[catch { read_sdc $::env(VIEWS_SDC) } message]} { lappend faults "constraints: $message" }
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
    if {[string match Warning* $line] || [string match Error* $line]} { lappend faults "constraints: $line" }
}
set clocks [lmap clock [all_clocks] { format "%s %g ps" [get_name $clock] [sta::time_sta_ui [$clock period]] }]
if {![llength $clocks]} { lappend faults "constraints: $::env(VIEWS_SDC) defines no clock" }
puts "constraints [file tail $::env(VIEWS_SDC)]: clocks [join $clocks {, }]"

# core period of the design description
# The functional core clock and the core reset's bound, which the shift mode keeps, both follow
# it. The constraints are read as written, without the build's environment.
set core_period [expr {round($::env(VIEWS_CORE_PERIOD_NS) * 1000)}]
set core_clock [get_clocks -quiet core_clk]
if {$::env(VIEWS_MODE) eq "func"} {
    if {$core_clock eq "" || round([sta::time_sta_ui [$core_clock period]]) != $core_period} {
        lappend faults "constraints: core_clk is not clocked at the design's $core_period ps"
    }
}
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set file [open $written]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set reset_bound {}
foreach line [split $text "\n"] {
    if {[regexp {^set_max_delay\s.*-from \[get_ports \{core_rst_n\}\]\s+(-?[\d.]+)\s*$} $line -> bound]} {
        lappend reset_bound $bound
    }
}
file delete $written
if {[llength $reset_bound] != 1 || round([lindex $reset_bound 0]) != $core_period} {
    lappend faults "constraints: core_rst_n is bounded by {$reset_bound} ps, not the design's core period of $core_period ps"
}
puts "constraints [file tail $::env(VIEWS_SDC)]: core reset bound $reset_bound ps, design's core period $core_period ps"

foreach fault [lrange $faults 0 19] { puts "check_netlist: $fault" }
if {[llength $faults]} { error "check_netlist: [llength $faults] faults" }
puts "check_netlist: PASS"
