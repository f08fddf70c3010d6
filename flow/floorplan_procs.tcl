# shared by the floorplans of both blocks

proc trace_to_register {term direction} {
    # follow buffers and inverters from a port to the register that it meets
    set net [$term getNet]
    set seen {}
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] != ($direction eq "in")} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} { return $inst }
            lappend next $inst
        }
        if {[llength $next] != 1 || [lsearch $seen [lindex $next 0]] >= 0} { return "" }
        set inst [lindex $next 0]
        lappend seen $inst
        set pins {}
        foreach iterm [$inst getITerms] {
            if {$direction eq "in" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend pins $iterm }
        }
        if {[llength $pins] != 1} { return "" }
        set net [[lindex $pins 0] getNet]
    }
}
proc make_fence {block name insts box} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
}

proc track_positions {block layer_name axis from to} {
    # centres of the layer's tracks across the given span, in microns
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set dbu [$block getDbUnitsPerMicron]
    set positions {}
    foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        set microns [expr {$position / double($dbu)}]
        if {$microns >= $from && $microns <= $to} { lappend positions $microns }
    }
    return $positions
}
proc bus_ports {block patterns} {
    # ports in the order given, each bus from bit 0 upwards
    set ports {}
    foreach pattern $patterns {
        set bits {}
        foreach term [$block getBTerms] {
            set name [$term getName]
            if {$name eq $pattern} {
                lappend bits [list 0 $name]
            } elseif {[regexp "^${pattern}\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
                lappend bits [list $bit $name]
            }
        }
        if {![llength $bits]} { error "floorplan: no port matches $pattern" }
        foreach bit [lsort -integer -index 0 $bits] { lappend ports [lindex $bit 1] }
    }
    return $ports
}
proc place_along {block ports layer axis edge from to} {
    # spreads the ports evenly over the tracks between from and to
    set tracks [track_positions $block $layer $axis $from $to]
    set count [llength $ports]
    if {[llength $tracks] < 2 * $count} { error "floorplan: $count pins do not fit on $layer from $from to $to" }
    set step [expr {[llength $tracks] / double($count)}]
    set index 0
    foreach port $ports {
        set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        set location [expr {$axis eq "x" ? [list $position $edge] : [list $edge $position]}]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
