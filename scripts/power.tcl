# Power of one workload at one corner (CHECK_CORNER, the typical one by default), from
# simulation activity, split into standard cells, SRAM macros and the pass-through stages.
# NETLIST, SDC, VCD (cut to the workload's window) and VCD_SCOPE (the design instance in it) are
# required; WORKLOAD names the workload in the printed lines.
source [file join [file dirname [info script]] read_netlist.tcl]

set workload [need_env WORKLOAD]
set pass_through u_pass_through
if {[info exists ::env(PASS_THROUGH)]} {
    set pass_through $::env(PASS_THROUGH)
}
set scratch [file rootname [need_env VCD]]
if {$corner ne "TT"} {
    append scratch .[string tolower $corner]
}

proc report_lines {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

read_sdc [need_env SDC]
check_core_period

# a routed netlist is judged with its extracted parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
        error "no parasitics at $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    puts "power: parasitics from $::env(SPEF)"
}
read_vcd -scope [need_env VCD_SCOPE] [need_env VCD]

# nearly every pin must take its activity from the dump, or the scope or the dump is wrong
report_activity_annotation > $scratch.annotation
set annotated 0
set unannotated 0
foreach line [report_lines $scratch.annotation] {
    if {[regexp {^\s*vcd\s+(\d+)} $line -> number]} {
        set annotated $number
    } elseif {[regexp {^\s*unannotated\s+(\d+)} $line -> number]} {
        set unannotated $number
    }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0 || $annotated < 0.95 * $pins} {
    error "only $annotated of $pins pins have activity from [need_env VCD]"
}

# power by group
report_power -digits 6 > $scratch.power
foreach line [report_lines $scratch.power] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
             -> group internal switching leakage total]} {
        set group_w($group) $total
        set group_leakage_w($group) $leakage
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![info exists group_w($group)] || ![string is double -strict $group_w($group)]
        || ![string is double -strict $group_leakage_w($group)]} {
        error "no $group line in the power report $scratch.power"
    }
}

# the pass-through stages, cell by cell
set pass_cells [get_cells $pass_through/*]
if {[llength $pass_cells] == 0} {
    error "no cell found in $pass_through"
}
report_power -digits 6 -instances $pass_cells > $scratch.pass_through
set pass_w 0.0
set pass_leakage_w 0.0
set pass_rows 0
foreach line [report_lines $scratch.pass_through] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        && [string is double -strict $total]} {
        set pass_w [expr {$pass_w + $total}]
        set pass_leakage_w [expr {$pass_leakage_w + $leakage}]
        incr pass_rows
    }
}
if {$pass_rows != [llength $pass_cells]} {
    error "the pass-through report has $pass_rows rows for [llength $pass_cells] cells"
}

# SRAMs that worked in the window, by their dynamic power
set macros {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical==0" *] {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        lappend macros $cell
    }
}
if {[llength $macros] == 0} {
    error "no SRAM found in the netlist"
}
report_power -digits 6 -instances $macros > $scratch.macros
set active_macros 0
set macro_rows 0
foreach line [report_lines $scratch.macros] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        && [string is double -strict $total]} {
        incr macro_rows
        if {$internal + $switching > 1e-6} {
            incr active_macros
        }
    }
}
if {$macro_rows != [llength $macros]} {
    error "the SRAM report has $macro_rows rows for [llength $macros] SRAMs"
}

# power of each unit, for the record
set units [get_cells -filter "is_hierarchical==1" *]
if {[llength $units] > 0} {
    report_power -digits 6 -instances $units > $scratch.units
    foreach line [report_lines $scratch.units] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
            && [string is double -strict $total]} {
            puts [format "UNIT %s %s %.4f" $workload $name [expr {1000.0 * $total}]]
        }
    }
}

set cell_w [expr {$group_w(Total) - $group_w(Macro) - $pass_w}]
set cell_leakage_w [expr {$group_leakage_w(Total) - $group_leakage_w(Macro) - $pass_leakage_w}]
puts [format "POWER %s corner %s" $workload $corner]
puts [format "POWER %s annotated_pins %d of %d" $workload $annotated $pins]
puts [format "POWER %s active_srams %d of %d" $workload $active_macros [llength $macros]]
foreach {name watts} [list total $group_w(Total) macro $group_w(Macro) pass_through $pass_w \
                          sequential $group_w(Sequential) combinational $group_w(Combinational) \
                          clock $group_w(Clock) cell $cell_w cell_leakage $cell_leakage_w \
                          macro_leakage $group_leakage_w(Macro)] {
    puts [format "POWER %s %s_mw %.4f" $workload $name [expr {1000.0 * $watts}]]
}
