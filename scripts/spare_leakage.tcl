# Leakage of the spare cells at one corner (CHECK_CORNER, the typical one by default), by master,
# against the leakage of the whole block. NETLIST names the netlist. The inputs of the spares are
# tied, so their leakage is that of the tied state; no activity is read.
source [file join [file dirname [info script]] read_netlist.tcl]

set spares [get_cells -filter "is_hierarchical==0" spare_*]
if {![llength $spares]} {
    error "no spare cell in $netlist"
}

# report_power writes its tables to a file, not to a variable
proc power_report {args} {
    close [file tempfile scratch]
    report_power {*}$args -digits 6 > $scratch
    set channel [open $scratch]
    set text [read $channel]
    close $channel
    file delete $scratch
    return $text
}

# leakage of each spare
set text [power_report -instances $spares]
foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+(spare_\S+)$} $line -> value name]} {
        set leakage_of($name) $value
    }
}
foreach cell $spares {
    set name [get_full_name $cell]
    if {![info exists leakage_of($name)]} {
        error "report_power gives no leakage for $name"
    }
    set master [get_property $cell ref_name]
    if {![info exists count($master)]} {
        set count($master) 0
        set leakage($master) 0.0
    }
    incr count($master)
    set leakage($master) [expr {$leakage($master) + $leakage_of($name)}]
}

# leakage of the block
set text [power_report]
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group value]} {
        set group_leakage($group) $value
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![info exists group_leakage($group)]} {
        error "report_power gives no $group leakage for the block"
    }
}
set block_leakage $group_leakage(Total)
set cell_leakage [expr {$block_leakage - $group_leakage(Macro) - $group_leakage(Pad)}]

set total 0.0
puts [format "%-24s %6s %12s" master cells "leakage nW"]
foreach master [lsort [array names count]] {
    set total [expr {$total + $leakage($master)}]
    puts [format "%-24s %6d %12.3f" $master $count($master) [expr {$leakage($master) * 1e9}]]
}
puts [format "%-24s %6d %12.3f" all [llength $spares] [expr {$total * 1e9}]]
puts [format "FIGURE spare_leakage_nw_%s %.3f" [string tolower $corner] [expr {$total * 1e9}]]
puts [format "FIGURE cell_leakage_uw_%s %.3f" [string tolower $corner] [expr {$cell_leakage * 1e6}]]
puts [format "FIGURE block_leakage_uw_%s %.3f" [string tolower $corner] [expr {$block_leakage * 1e6}]]
puts [format "spare_leakage: %d spare cells leak %.3f nW at %s, %.2f%% of the standard cells' %.3f uW and %.2f%% of the block's %.3f uW" \
    [llength $spares] [expr {$total * 1e9}] $corner [expr {100.0 * $total / $cell_leakage}] [expr {$cell_leakage * 1e6}] \
    [expr {100.0 * $total / $block_leakage}] [expr {$block_leakage * 1e6}]]
