# SRAM block of the five-read derivative, sourced by check_floorplan.tcl

# two rows on the south edge: the sample buffers below, the defect maps and weights directly
# above them (within 2 um), each row in pairs facing a channel with the west one mirrored and the last one
# mirrored with a channel of its own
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
set lower {}
set upper {}
foreach macro $macros {
    if {[[[lindex $macro 2] getBBox] yMin] == [$core yMin]} { lappend lower $macro } else { lappend upper $macro }
}
set row_ly [$core yMin]
set row_uy [expr {[llength $lower] ? [[[lindex $lower 0 2] getBBox] yMax] : $row_ly}]
foreach {row_name row expected bottom} [list lower $lower {sample0 sample1 sample2 sample3 sample4} $row_ly \
        upper $upper {defect0 defect1 weight0 weight1 weight2} $row_uy] {
    if {[lmap macro $row { lindex $macro 1 }] ne $expected} {
        fault "the $row_name row runs [lmap macro $row { lindex $macro 1 }] from west to east, not $expected"
        continue
    }
    set previous ""
    set slot 0
    foreach macro $row {
        lassign $macro x name inst
        set box [$inst getBBox]
        if {[$box yMin] < $bottom || [$box yMin] > $bottom + 2 * $dbu} { fault "$name stands [um [expr {[$box yMin] - [$core yMin]}]] um above the core's south edge, not on [um [expr {$bottom - [$core yMin]}]] um" }
        set orient [expr {$slot % 2 == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $orient} { fault "$name is [$inst getOrient], not $orient" }
        if {$previous ne ""} {
            set gap [expr {([$box xMin] - [$previous xMax]) / double($dbu)}]
            if {$slot % 2 == 1 && ($gap < 10 || $gap > 14)} { fault "the channel west of $name is $gap um wide, not about 12" }
            if {$slot % 2 == 0 && $gap > 0.1} { fault "$name stands $gap um from the SRAM west of it, not back to back" }
        }
        if {$row_name eq "upper"} {
            set below [[lindex $lower $slot 2] getBBox]
            if {[$box xMin] != [$below xMin]} { fault "$name does not stand directly above [lindex $lower $slot 1]" }
        }
        set previous $box
        incr slot
    }
}
set block_lx [expr {[llength $macros] ? [[[lindex $macros 0 2] getBBox] xMin] : [$core xMin]}]
set block_ux [expr {[llength $macros] ? [tcl::mathfunc::max {*}[lmap macro $macros { [[lindex $macro 2] getBBox] xMax }]] : [$core xMax]}]

# pass-through fences at the west and east edges, within the lower row's height, clear of the
# block and of the last SRAM's channel
set fences 0
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} { fault "region [$region getName] has [llength $boxes] boxes"; continue }
    set box [lindex $boxes 0]
    set members [concat {*}[lmap group [$region getGroups] { $group getInsts }]]
    if {[$region getName] eq "pass_through_west"} {
        if {[$box xMax] > $block_lx} { fault "the west fence reaches under the SRAM block" }
    } elseif {[$region getName] eq "pass_through_east"} {
        if {[$box xMin] < $block_ux + 10 * $dbu} { fault "the east fence takes the last SRAM's channel" }
    } else {
        continue
    }
    incr fences
    if {[$box yMin] < $row_ly || [$box yMax] > $row_uy} { fault "[$region getName] leaves the lower row's height" }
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
