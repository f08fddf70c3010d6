# SRAM arrangement of the four-read block, sourced by check_floorplan.tcl

# SRAM row along the south edge, west to east: sample buffers, weights, defect map, pairs facing
# each other across a channel with the west one mirrored, the defect map mirrored with a channel
# of its own to the east
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(sample|weight|defect)\\?\[([0-9]+)\\?\]} [$inst getName] -> role index]} {
        fault "SRAM [$inst getName] has no role in its name"
        continue
    }
    lappend macros [list [[$inst getBBox] xMin] $role$index $inst]
}
set macros [lsort -integer -index 0 $macros]
set expected {sample0 sample1 sample2 sample3 weight0 weight1 defect0}
if {[lmap macro $macros { lindex $macro 1 }] ne $expected} {
    fault "SRAMs run [lmap macro $macros { lindex $macro 1 }] from west to east, not $expected"
}
set row_ly [$core yMin]
set row_uy $row_ly
set previous ""
set slot 0
foreach macro $macros {
    lassign $macro x name inst
    set box [$inst getBBox]
    set row_uy [expr {max($row_uy, [$box yMax])}]
    if {[$box yMin] != [$core yMin]} { fault "$name stands [um [expr {[$box yMin] - [$core yMin]}]] um above the core's south edge" }
    set orient [expr {$slot % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $orient} { fault "$name is [$inst getOrient], not $orient" }
    if {$previous ne ""} {
        set gap [expr {([$box xMin] - [$previous xMax]) / double($dbu)}]
        if {$slot % 2 == 1 && ($gap < 10 || $gap > 14)} { fault "the channel west of $name is $gap um wide, not about 12" }
        if {$slot % 2 == 0 && $gap > 0.1} { fault "$name stands $gap um from the SRAM west of it, not back to back" }
    }
    set previous $box
    incr slot
}
if {$previous ne ""} {
    set east_channel [expr {([$core xMax] - [$previous xMax]) / double($dbu)}]
    if {$east_channel < 10} { fault "the defect map has $east_channel um to the core's east edge, no channel" }
}

# pass-through fences at the ends of the row, within its height
set fences 0
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} { fault "region [$region getName] has [llength $boxes] boxes"; continue }
    set box [lindex $boxes 0]
    set members [concat {*}[lmap group [$region getGroups] { $group getInsts }]]
    if {[$region getName] eq "pass_through_west"} {
        if {[$box xMax] > [[[lindex $macros 0 2] getBBox] xMin]} { fault "the west fence reaches under the SRAM row" }
    } elseif {[$region getName] eq "pass_through_east"} {
        if {[$box xMin] < [[[lindex $macros end 2] getBBox] xMax] + 10 * $dbu} { fault "the east fence takes the defect map's channel" }
    } else {
        continue
    }
    incr fences
    if {[$box yMin] < $row_ly || [$box yMax] > $row_uy} { fault "[$region getName] leaves the SRAM row's height" }
    set flops [lmap inst $members { expr {[[$inst getMaster] isSequential] ? $inst : [continue]} }]
    if {[llength $flops] != 288} { fault "[$region getName] holds [llength $flops] flops, not 288" }
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $y < [$box yMin] || $x > [$box xMax] || $y > [$box yMax]} {
            fault "[$inst getName] lies outside [$region getName]"
            break
        }
    }
}
if {$fences != 2} { fault "the design has $fences of the two pass-through fences" }

