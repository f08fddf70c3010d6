set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]

# SRAMs by role
# The row runs west to east in the order of the data: sample buffers, weights, defect map.
set roles {sample weight defect}
foreach role $roles { set found($role) {} }
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {(sample|weight|defect)\\?\[([0-9]+)\\?\]} $name -> role index]} {
        error "floorplan: SRAM $name has no role in its name"
    }
    lappend found($role) [list $index $inst]
}
set srams {}
foreach role $roles {
    foreach entry [lsort -integer -index 0 $found($role)] { lappend srams [lindex $entry 1] }
}
if {[llength $found(sample)] != 4 || [llength $found(weight)] != 2 || [llength $found(defect)] != 1} {
    error "floorplan: expected 4 sample buffers, 2 weight SRAMs and 1 defect map, found\
        [llength $found(sample)], [llength $found(weight)] and [llength $found(defect)]"
}

# SRAM row
# Pairs face each other across a channel that holds their pins and registers, the west SRAM of
# each pair mirrored. The defect map is mirrored too and has its own channel to the east.
set master [[lindex $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel 12.0
set row_width [expr {7 * $sram_width + 4 * $channel}]
set port_strip 3.0
set fence_gap 2.0
set fence_width [expr {(($core_ux - $core_lx) - $row_width - 2 * $port_strip - 2 * $fence_gap) / 2}]
if {$fence_width < 6.0} {
    error "floorplan: the core is [expr {$core_ux - $core_lx}] um wide, too narrow for the SRAM row\
        ($row_width um) and two pass-through fences"
}
set row_lx [expr {$core_lx + round(($port_strip + $fence_width + $fence_gap) / $site_width) * $site_width}]
# The SRAM pins must sit on M4 tracks, or the router finds no access to them. The row stands on
# the core's south edge, so that edge is chosen in the settings to put them there.
set pin_box [lindex [[lindex [[$master findMTerm {addr_in[0]}] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
if {[lsearch -exact -integer $m4_tracks [expr {[$core yMin] + $pin_offset}]] < 0} {
    error "floorplan: the core's south edge at $core_ly um leaves the SRAM pins off the M4 tracks"
}
set row_ly $core_ly
set row_uy [expr {$row_ly + $sram_height}]
set m4_spacing [expr {[[[ord::get_db_tech] findLayer M4] getSpacing [$master getWidth] [$master getHeight]] / double($dbu)}]
set x $row_lx
set channels {}
set slot 0
foreach inst $srams {
    set orient [expr {$slot % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $row_ly] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $sram_width}]
    if {$orient eq "MY"} {
        lappend channels [list $x [expr {$x + $channel}]]
        set x [expr {$x + $channel}]
    }
    # SRAMs that stand back to back keep the wide-metal M4 spacing (72 nm) between their
    # blockages, which the snap to the site grid alone would not
    set x [expr {$core_lx + ceil(($x + $m4_spacing - $core_lx) / $site_width - 1e-6) * $site_width}]
    incr slot
}
set row_ux $x
puts [format "floorplan: SRAM row from %.3f to %.3f um, channels %s" $row_lx $row_ux \
    [join [lmap span $channels { format "%.3f-%.3f" {*}$span }] ", "]]

# pass-through fences
# The first stage sits at the west end of the row and the second at the east end, each in its
# own exclusive region, so that the bus crosses over the SRAMs and clear of the detector.
source $::env(FLOW_SETTINGS)/floorplan_procs.tcl
foreach {side prefix direction} {west pt_in in east pt_out out} {
    set stage($side) {}
    foreach term [$block getBTerms] {
        if {![string match "${prefix}\\\[*" [$term getName]]} continue
        set inst [trace_to_register $term $direction]
        if {$inst eq ""} { error "floorplan: [$term getName] reaches no single register" }
        lappend stage($side) $inst
    }
    if {[llength $stage($side)] != 288} { error "floorplan: $prefix reaches [llength $stage($side)] registers, not 288" }
}
set fence_ly [expr {round($row_ly * $dbu)}]
set fence_uy [expr {round($row_uy * $dbu)}]
set west_lx [expr {round(($core_lx + $port_strip) * $dbu)}]
set west_ux [expr {round(($row_lx - $fence_gap) * $dbu)}]
set east_lx [expr {round(($row_ux + $fence_gap) * $dbu)}]
set east_ux [expr {round(($row_ux + $fence_gap + $fence_width) * $dbu)}]
make_fence $block pass_through_west $stage(west) [list $west_lx $fence_ly $west_ux $fence_uy]
make_fence $block pass_through_east $stage(east) [list $east_lx $fence_ly $east_ux $fence_uy]

# pins
# samples in on the north edge, west half; decisions out on the north edge, east half
set middle [expr {($die_lx + $die_ux) / 2}]
set quarter [expr {($die_ux - $die_lx) / 4}]
place_along $block [bus_ports $block {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}] \
    M5 x $die_uy [expr {$die_lx + 0.1 * $quarter}] [expr {$middle - 0.1 * $quarter}]
place_along $block [bus_ports $block {m_axis_tdata m_axis_tlast m_axis_tvalid m_axis_tready}] \
    M5 x $die_uy [expr {$middle + 0.1 * $quarter}] [expr {$die_ux - 0.1 * $quarter}]

# test, register port, clocks and resets on the south edge, in the channels between the SRAMs
set south_groups {
    {scan_en scan_in scan_out}
    {core_clk core_rst_n cfg_req cfg_we cfg_addr cfg_wdata}
    {fabric_clk fabric_rst_n cfg_ack cfg_rdata}
}
foreach group $south_groups span [lrange $channels 0 2] {
    lassign $span from to
    place_along $block [bus_ports $block $group] M5 x $die_ly [expr {$from + 1.0}] [expr {$to - 1.0}]
}

# pass-through bus on the west and east edges within the SRAM row's height, bit 0 lowest
place_along $block [bus_ports $block {pt_in}] M4 y $die_lx [expr {$row_ly + 0.5}] [expr {$row_uy - 0.5}]
place_along $block [bus_ports $block {pt_out}] M4 y $die_ux [expr {$row_ly + 0.5}] [expr {$row_uy - 0.5}]

foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$term getName] has no place" }
}

# the floorplan as sized, before the scan flops take their place
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
