# CHECK_DB and CHECK_REPORT come from the environment.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set faults {}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend faults "macro $name is off the placement grid"
    }
    if {[$inst getOrient] ni {R0 MY}} { lappend faults "macro $name is turned [$inst getOrient]" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} { lappend faults "the design has no macros" }

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 20} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$unconnected > 20} { lappend faults "... [expr {$unconnected - 20}] more supply pins are not connected" }
# Cells are not on their rows before detailed placement, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -floorplanning } message]} { lappend faults "supply net $net: $message" }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "[llength $macros] macros, [llength [$block getInsts]] instances"
foreach fault $faults { puts $report $fault }
close $report
if {[llength $faults]} { error "check_layout: [llength $faults] faults, see $::env(CHECK_REPORT)" }
puts "check_layout: macros and supplies clean"
