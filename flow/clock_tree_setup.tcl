# clock wires
# The platform prices clock wires at about 51 ohm/um, where the tree runs on M5 at 19, so
# estimates would see a tree far slower than the one routed.
set_wire_rc -clock -layer M5

# clock gates beside their loads
# Each gate goes to the middle of the clock pins that it drives, so that the tree below it is
# short and the branches above it are balanced to it alone. A gate of an SRAM goes to the SRAM's
# clock pin in the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set distance 0.0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} continue
    set master [$gate getMaster]
    set x [expr {round($sum_x / $count - [$master getWidth] / 2.0)}]
    set y [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
    lassign [$gate getLocation] old_x old_y
    set distance [expr {$distance + (abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
}
puts [format "clock_tree_setup: %d clock gates moved to their loads, %.0f um in all" $moved $distance]
detailed_placement

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers. Their clock pins leave the gated nets while the tree is built and are joined again
# afterwards, so that each SRAM hangs on the register tree behind its own gate.
set ::sram_clock_pins {}
set sram_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr sram_count
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
if {[llength $::sram_clock_pins] != $sram_count} {
    error "clock_tree_setup: [llength $::sram_clock_pins] SRAM clock pins found for $sram_count SRAMs"
}
puts "clock_tree_setup: [llength $::sram_clock_pins] SRAM clock pins taken off for the tree"
