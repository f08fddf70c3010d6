# spare cells
# Every spare has its inputs tied low and its outputs open, and is FIXED on a row before detailed
# placement, so that the placer works around it. Combinational spares and their ties are
# dont_touch, so that repair neither sizes nor removes them. Spare flops and clock gates stay free,
# because the tree builder stops on a dont_touch flop; their tied clock pins keep them out of the
# tree, the scan chains and the timing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group contents
# The kit has no two-input multiplexer, so AO22x1 stands in: with an inverter on its select it
# forms one.
set grid_recipe {
    nand NAND2x1_ASAP7_75t_L 3
    nor NOR2x1_ASAP7_75t_L 3
    inv INVx1_ASAP7_75t_L 2
    inv INVx2_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 2
    andor AO22x1_ASAP7_75t_L 2
    xor XOR2x1_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_L 1
    gate ICGx1_ASAP7_75t_L 1
}
set unit_recipe {
    nand NAND2x1_ASAP7_75t_L 9
    nor NOR2x1_ASAP7_75t_L 9
    inv INVx1_ASAP7_75t_L 5
    inv INVx2_ASAP7_75t_L 2
    buf BUFx2_ASAP7_75t_L 6
    andor AO22x1_ASAP7_75t_L 6
    xor XOR2x1_ASAP7_75t_L 5
    flop SDFHx1_ASAP7_75t_L 4
    gate ICGx1_ASAP7_75t_L 2
}
set tie_master TIELOx1_ASAP7_75t_L
set cells_per_tie 8
set grid_columns 6
set grid_rows 3
set spare_units {registers sequencer output quality}

# logic area: the rows north of the SRAM row that span the whole core, clear of the SRAM halos
set core [$block getCoreArea]
set sram_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}] }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $sram_top || [$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} continue
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
if {![llength $rows]} { error "spares: no row spans the core north of the SRAM row" }
set logic_ly [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set logic_uy [$core yMax]

# taken spans of each row: fixed cells, fences and blockages
set row_height [lindex $rows 0 5]
set row_base $logic_ly
set taken {}
foreach row $rows { dict set taken [lindex $row 0] {} }
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} { lappend obstacles [$inst getBBox] }
}
foreach region [$block getRegions] { lappend obstacles {*}[$region getBoundaries] }
foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
foreach box $obstacles {
    set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
    for {set y [expr {$row_base + $first * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $taken $y]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
    }
}

# places cells in order along one row from x, past taken spans; returns the cells left over
proc spare_fill_row {taken_name row x cells} {
    upvar 1 $taken_name taken
    lassign $row y x_min x_max orient site height
    set x [expr {$x_min + int(ceil(max(0, $x - $x_min) / double($site))) * $site}]
    while {[llength $cells]} {
        set inst [lindex $cells 0]
        set width [[$inst getMaster] getWidth]
        set moved 1
        while {$moved} {
            set moved 0
            foreach span [dict get $taken $y] {
                lassign $span from to
                if {$x < $to && $x + $width > $from} {
                    set x [expr {$x_min + int(ceil(($to - $x_min) / double($site))) * $site}]
                    set moved 1
                }
            }
        }
        if {$x + $width > $x_max} break
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        set cells [lrange $cells 1 end]
    }
    return $cells
}

# creates one group with a tie cell for every few spares, and places it in the rows nearest its
# centre, a tie and its spares to a row
proc spare_group {block taken_name rows name recipe center tie_master cells_per_tie} {
    upvar 1 $taken_name taken
    set db [ord::get_db]
    set supply [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
    set kinds {}
    foreach {kind master_name count} $recipe {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: the kit has no $master_name" }
        for {set index 0} {$index < $count} {incr index} { lappend kinds [list $kind $master] }
    }
    # kinds interleaved, so that every row holds a mix
    set stride [expr {int(ceil([llength $kinds] / double($cells_per_tie)))}]
    set order {}
    for {set start 0} {$start < $stride} {incr start} {
        for {set index $start} {$index < [llength $kinds]} {incr index $stride} { lappend order [lindex $kinds $index] }
    }

    set counters {}
    set cells {}
    set held {}
    set position 0
    foreach entry $order {
        lassign $entry kind master
        if {$position % $cells_per_tie == 0} {
            set tie_index [expr {$position / $cells_per_tie}]
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_${name}_tie$tie_index"]
            set net [odb::dbNet_create $block "spare_${name}_low$tie_index"]
            foreach iterm [$tie getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {[dict exists $supply $type]} { $iterm connect [dict get $supply $type] } else { $iterm connect $net }
            }
            lappend cells $tie
            lappend held $tie $net
        }
        set index [expr {[dict exists $counters $kind] ? [dict get $counters $kind] : 0}]
        dict set counters $kind [expr {$index + 1}]
        set inst [odb::dbInst_create $block $master "spare_${name}_$kind$index"]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[dict exists $supply [$mterm getSigType]]} {
                $iterm connect [dict get $supply [$mterm getSigType]]
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }
        if {$kind ni {flop gate}} { lappend held $inst }
        lappend cells $inst
        incr position
    }
    # connections are refused once an instance or net is dont_touch
    foreach object $held { $object setDoNotTouch 1 }

    lassign $center center_x center_y
    set run [expr {$cells_per_tie + 1}]
    set width 0
    foreach inst [lrange $cells 0 [expr {$run - 1}]] { incr width [[$inst getMaster] getWidth] }
    set nearest [lsort -integer -index 0 [lmap row $rows {
        list [expr {abs([lindex $row 0] + [lindex $row 5] / 2 - $center_y)}] $row
    }]]
    foreach entry $nearest {
        if {![llength $cells]} break
        set row [lindex $entry 1]
        lassign $row y x_min x_max
        set x [expr {max($x_min, min($center_x - $width / 2, $x_max - $width))}]
        set left [spare_fill_row taken $row $x [lrange $cells 0 [expr {$run - 1}]]]
        set cells [concat $left [lrange $cells $run end]]
    }
    if {[llength $cells]} { error "spares: [llength $cells] cells of group $name found no room" }
    return [llength $order]
}

# unit centres at global placement
set sums {}
foreach unit $spare_units { dict set sums $unit {0 0 0} }
foreach inst [$block getInsts] {
    if {![regexp {^(?:u_core/)?u_([a-z]+)/} [$inst getName] -> unit] || $unit ni $spare_units} continue
    lassign [dict get $sums $unit] sum_x sum_y count
    lassign [$inst getLocation] x y
    dict set sums $unit [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
}
set groups {}
foreach unit $spare_units {
    lassign [dict get $sums $unit] sum_x sum_y count
    if {!$count} { error "spares: no cell of u_$unit found" }
    lappend groups [list $unit $unit_recipe [list [expr {round($sum_x / double($count))}] [expr {round($sum_y / double($count))}]]]
}

# grid over the logic area
set pitch_x [expr {[$core dx] / double($grid_columns)}]
set pitch_y [expr {($logic_uy - $logic_ly) / double($grid_rows)}]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set center [list [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}] [expr {round($logic_ly + ($row + 0.5) * $pitch_y)}]]
        lappend groups [list c${column}r$row $grid_recipe $center]
    }
}

set spare_count 0
foreach group $groups {
    lassign $group name recipe center
    incr spare_count [spare_group $block taken $rows $name $recipe $center $tie_master $cells_per_tie]
    puts [format "spares: group %-9s at %7.2f %7.2f um" $name {*}[lmap value $center { expr {$value / double($dbu)} }]]
}
puts "spares: $spare_count spare cells in [llength $groups] groups"
