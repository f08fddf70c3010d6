# VIEWS_LEFS, VIEWS_DEF and VIEWS_OUT come from the environment.
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# centre and layer of a pin's one shape
proc pin_place {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} { error "pin_order: no pin $name" }
    set boxes {}
    foreach pin [$term getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {[llength $boxes] != 1} { error "pin_order: $name has [llength $boxes] shapes, not one" }
    set box [lindex $boxes 0]
    list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}

set width 0
while {[$block findBTerm "pt_in\[$width\]"] ne "NULL"} { incr width }
if {$width == 0} { error "pin_order: the DEF has no pt_in pins" }

# bit order, rising from south to north on both edges
set lines {}
set west_last -1
set east_last -1
for {set bit 0} {$bit < $width} {incr bit} {
    lassign [pin_place "pt_in\[$bit\]"] west_left west_right west_y west_layer
    lassign [pin_place "pt_out\[$bit\]"] east_left east_right east_y east_layer
    if {$west_left != [$die xMin]} { error "pin_order: pt_in\[$bit\] is not on the west edge" }
    if {$east_right != [$die xMax]} { error "pin_order: pt_out\[$bit\] is not on the east edge" }
    if {$west_y <= $west_last || $east_y <= $east_last} { error "pin_order: bit $bit is out of order" }
    set west_last $west_y
    set east_last $east_y
    lappend lines [format "%3d %9.3f %9.3f %-5s %9.3f %9.3f %s" $bit \
        [expr {$west_left / $micron}] [expr {$west_y / $micron}] $west_layer \
        [expr {$east_right / $micron}] [expr {$east_y / $micron}] $east_layer]
}
if {[$block findBTerm "pt_out\[$width\]"] ne "NULL"} { error "pin_order: pt_out is wider than pt_in" }

set file [open $::env(VIEWS_OUT) w]
puts $file "# written by [info script] from [file tail $::env(VIEWS_DEF)] of [$block getName]"
puts $file "# pass-through pins in um from the block's lower left corner: the edge, the pin's centre and its layer"
puts $file "# bit  pt_in x         y layer  pt_out x         y layer"
foreach line $lines { puts $file $line }
close $file
puts "pin_order: $width bits in order on the west and east edges"
