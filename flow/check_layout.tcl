# CHECK_DB and CHECK_REPORT come from the environment.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set faults {}

# macros
# MACRO_ROWS: rows (default) holds each macro to the row grid; tracks holds it to the site grid in
# x and its M4 pins to the M4 tracks, for a floorplan that raises a row of SRAMs by M4 pitches.
set macro_rows [expr {[info exists ::env(MACRO_ROWS)] ? $::env(MACRO_ROWS) : "rows"}]
if {$macro_rows ni {rows tracks}} { error "check_layout: MACRO_ROWS is $macro_rows, not rows or tracks" }
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth]} {
        lappend faults "macro $name is off the placement grid in x"
    }
    if {$macro_rows eq "rows" && ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend faults "macro $name is off the placement grid in y"
    }
    if {$macro_rows eq "tracks"} {
        set off {}
        set on 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach pin_box [$mpin getGeometry] {
                    if {[[$pin_box getTechLayer] getName] ne "M4"} continue
                    set y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
                    if {$y in $m4_tracks} { incr on } else { lappend off [$mterm getName] }
                }
            }
        }
        if {[llength $off]} { lappend faults "macro $name has [llength $off] pins off the M4 tracks, [lindex $off 0] first" }
        if {!$on && ![llength $off]} { lappend faults "macro $name has no signal pin on M4" }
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
