# VIEWS_LEFS (the kit's), VIEWS_LEF, VIEWS_DEF and VIEWS_PORTS come from the environment.
# The abstract is read back beside the kit and compared with the final DEF.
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
