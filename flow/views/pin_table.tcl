# VIEWS_LEFS, VIEWS_DEF and VIEWS_OUT come from the environment.
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { format %.3f [expr {$value / $::micron}] }

# outline, then every pin shape in name order
set die [$block getDieArea]
set lines [list "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"]
set pins 0
foreach term [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    set bterm [$block findBTerm $term]
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes "[[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        }
    }
    if {[llength $shapes] == 0} { error "pin_table: $term has no shape" }
    foreach shape [lsort $shapes] {
        lappend lines [format "%-20s %-6s %s" $term [$bterm getIoType] $shape]
    }
    incr pins
}

set file [open $::env(VIEWS_OUT) w]
puts $file "# written by [info script] from [file tail $::env(VIEWS_DEF)] of [$block getName]"
puts $file "# outline, then each pin: name, direction, layer and shape in um from the lower left corner"
foreach line $lines { puts $file $line }
close $file
puts "pin_table: $pins pins"
