# VIEWS_LEFS (the kit's), VIEWS_LEF, VIEWS_DEF, VIEWS_PIN_ORDER and VIEWS_PORTS come from the
# environment. The abstract is read back beside the kit and compared with the final DEF, and its
# pass-through pins with the committed pin order.
source [file join [file dirname [info script]] rtl_ports.tcl]

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_lef $::env(VIEWS_LEF)
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]
set top [$block getName]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "check_lef: $::env(VIEWS_LEF) has no macro $top" }
set faults {}

# outline
set die [$block getDieArea]
if {[$master getType] ne "BLOCK"} { lappend faults "macro $top is [$master getType], not BLOCK" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults "macro $top is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
}

# pins, each with the DEF's shapes on the DEF's layers
proc shapes {boxes} {
    lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}
set pins {}
set supplies 0
set top_level 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {![llength $boxes]} { lappend faults "pin $name has no shape" }
    foreach box $boxes { set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}] }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend faults "pin $name is not in the DEF"
    } else {
        set placed {}
        foreach bpin [$bterm getBPins] { lappend placed {*}[$bpin getBoxes] }
        if {[shapes $boxes] ne [shapes $placed]} { lappend faults "pin $name differs from the DEF's: [lindex [shapes $boxes] 0]" }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supplies
        continue
    }
    dict set pins $name [$mterm getIoType]
}
if {$supplies != 2} { lappend faults "the macro has $supplies supply pins, not VDD and VSS" }
lappend faults {*}[port_faults "LEF $top" $pins]

# pass-through pins against the committed order: edge, centre height and layer of every bit
set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
proc pass_through_pin {name edge} {
    set mterm [$::master findMTerm $name]
    if {$mterm eq "NULL"} { return "none" }
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {[llength $boxes] != 1} { return "[llength $boxes] shapes" }
    set box [lindex $boxes 0]
    list [format %.3f [expr {[$box $edge] / $::micron}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2 / $::micron}]] [[$box getTechLayer] getName]
}
set file [open $::env(VIEWS_PIN_ORDER)]
set order {}
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
    if {[llength $line] != 7 || ![string is integer [lindex $line 0]]} {
        lappend faults "pin order: unreadable line '$line'"
        continue
    }
    set bit [lindex $line 0]
    if {$bit != [dict size $order]} { lappend faults "pin order: bit $bit stands in the row of bit [dict size $order]" }
    if {[dict exists $order $bit]} { lappend faults "pin order: bit $bit listed twice" }
    set row {}
    foreach {x y layer} [lrange $line 1 end] { lappend row [format %.3f $x] [format %.3f $y] $layer }
    dict set order $bit $row
}
close $file
set width 0
while {[$master findMTerm "pt_in\[$width\]"] ne "NULL"} { incr width }
if {[dict size $order] != $width} {
    lappend faults "pin order: $::env(VIEWS_PIN_ORDER) lists [dict size $order] bits, the abstract has $width"
}
set differ 0
for {set bit 0} {$bit < $width} {incr bit} {
    set placed [concat [pass_through_pin "pt_in\[$bit\]" xMin] [pass_through_pin "pt_out\[$bit\]" xMax]]
    if {![dict exists $order $bit]} {
        set listed "nothing"
    } else {
        set listed [dict get $order $bit]
    }
    if {$placed ne $listed} {
        incr differ
        if {$differ <= 10} { lappend faults "pin order: bit $bit is at {$placed} in the abstract, at {$listed} in the order" }
    }
}
if {$differ > 10} { lappend faults "pin order: [expr {$differ - 10}] more bits differ" }
puts "LEF $top: $width pass-through bits against $::env(VIEWS_PIN_ORDER), $differ of them differ"

# obstructions on every routing layer up to the highest pin
set covered {}
foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {[$layer getType] eq "ROUTING"} { dict incr covered [$layer getName] }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    if {![dict exists $covered [$layer getName]]} { lappend faults "no obstruction on [$layer getName]" }
}
puts "LEF $top: [$master getWidth] x [$master getHeight] nm, $supplies supply pins, obstructions on [dict keys $covered]"

foreach fault $faults { puts "check_lef: $fault" }
if {[llength $faults]} { error "check_lef: [llength $faults] faults in $::env(VIEWS_LEF)" }
puts "check_lef: PASS"
