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
source $::env(FLOW_SETTINGS)/floorplan_procs.tcl

# SRAMs by role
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
foreach role $roles {
    set found($role) [lmap entry [lsort -integer -index 0 $found($role)] { lindex $entry 1 }]
}
if {[llength $found(sample)] != 5 || [llength $found(weight)] != 3 || [llength $found(defect)] != 2} {
    error "floorplan: expected 5 sample buffers, 3 weight SRAMs and 2 defect maps, found\
        [llength $found(sample)], [llength $found(weight)] and [llength $found(defect)]"
}

# SRAM block
# Ten SRAMs do not fit one row, so they stand in two rows on the south edge. The sample buffers
# form the lower row. The defect maps, which the scanners write, and the weights, which the
# combiner reads with them, stand directly above in the upper row. In both rows the SRAMs pair
# across shared channels with the west one mirrored, and the last one is mirrored with a channel
# of its own, so every pin faces a channel and the channels of the two rows line up.
set lower $found(sample)
set upper [concat $found(defect) $found(weight)]
set master [[lindex $lower 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel 12.0
set block_width [expr {5 * $sram_width + 3 * $channel}]
set port_strip 3.0
set fence_gap 2.0
set fence_width 7.8

# The block stands under the input in the west, right of the west fence. Centred under the
# combiner (SRAM_BLOCK_PLACE = centre) it routed globally with 114 overflowing edges against 12,
# 2.9% more wire and 26% more wire on the SRAMs' read data, and its setup after the clock tree
# was 7.6 ps worse.
set place [expr {[info exists ::env(SRAM_BLOCK_PLACE)] ? $::env(SRAM_BLOCK_PLACE) : "west"}]
if {$place eq "west"} {
    set block_lx [expr {$core_lx + $port_strip + $fence_width + $fence_gap}]
} elseif {$place eq "centre"} {
    set block_lx [expr {($core_lx + $core_ux - $block_width) / 2}]
} else {
    error "floorplan: SRAM_BLOCK_PLACE is $place, not west or centre"
}
set block_lx [expr {$core_lx + ceil(($block_lx - $core_lx) / $site_width - 1e-6) * $site_width}]

# The SRAM pins must sit on M4 tracks, or the router finds no access to them. The lower row
# stands on the core's south edge, so that edge is chosen in the settings to put them there, and
# the upper row's height is a whole number of M4 pitches above it.
set pin_box [lindex [[lindex [[$master findMTerm {addr_in[0]}] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set row_ly $core_ly
set row_uy [expr {$row_ly + $sram_height}]
# A wire to the upper row's lowest pins kept too little M4 spacing to the lower row's blockage
# where the rows touched, so the upper row stands ten M4 pitches higher.
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set upper_ly [expr {$row_uy + 10 * $m4_pitch / double($dbu)}]
foreach bottom [list $row_ly $upper_ly] {
    if {[lsearch -exact -integer $m4_tracks [expr {round($bottom * $dbu) + $pin_offset}]] < 0} {
        error "floorplan: an SRAM row at $bottom um leaves its pins off the M4 tracks"
    }
}
set m4_spacing [expr {[[[ord::get_db_tech] findLayer M4] getSpacing [$master getWidth] [$master getHeight]] / double($dbu)}]
set channels {}
foreach row [list $lower $upper] bottom [list $row_ly $upper_ly] {
    set x $block_lx
    set slot 0
    foreach inst $row {
        set orient [expr {$slot % 2 == 0 ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $sram_width}]
        if {$orient eq "MY"} {
            if {$bottom == $row_ly} { lappend channels [list $x [expr {$x + $channel}]] }
            set x [expr {$x + $channel}]
        }
        # SRAMs that stand back to back keep the wide-metal M4 spacing (72 nm) between their
        # blockages, which the snap to the site grid alone would not
        set x [expr {$core_lx + ceil(($x + $m4_spacing - $core_lx) / $site_width - 1e-6) * $site_width}]
        incr slot
    }
}
set block_ux $x
set block_uy [expr {$upper_ly + $sram_height}]
puts [format "floorplan: SRAM block %s from %.3f to %.3f um, %.3f um high, channels %s" $place $block_lx $block_ux \
    [expr {$block_uy - $row_ly}] [join [lmap span $channels { format "%.3f-%.3f" {*}$span }] ", "]]

# capture registers beside the sample buffers
# Placement leaves the sample buffers' capture registers 60 to 100 um from the read pins, next to
# the logic that reads them. SRAM_CAPTURE holds them in an exclusive region: at the foot of each
# lower channel (foot), north of the block at each channel's mouth (mouth), or, for the sample
# buffer with a channel of its own, its registers and the pass's beside its pins and east of them
# (open, raised by SRAM_CAPTURE_LIFT um). Each raised the global router's overflow, so the default
# holds none (free).
set capture_mode [expr {[info exists ::env(SRAM_CAPTURE)] ? $::env(SRAM_CAPTURE) : "free"}]
if {$capture_mode ni {free foot mouth open}} { error "floorplan: SRAM_CAPTURE is $capture_mode, not free, foot, mouth or open" }
proc capture_cells {net depth pattern} {
    # registers matching the pattern that the net reaches through at most two gates, with the gates
    set found {}
    foreach pin [$net getITerms] {
        set load [$pin getInst]
        if {![$pin isInputSignal] || [[$load getMaster] isBlock]} continue
        if {[[$load getMaster] isSequential]} {
            if {[string match $pattern [$load getName]]} { lappend found $load }
        } elseif {$depth < 2} {
            foreach out [$load getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set beyond [capture_cells [$out getNet] [expr {$depth + 1}] $pattern]
                if {[llength $beyond]} { lappend found $load {*}$beyond }
            }
        }
    }
    return $found
}
proc channel_of {inst channels dbu} {
    set box [$inst getBBox]
    set x [expr {([$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]) / double($dbu)}]
    foreach channel $channels {
        if {abs([lindex $channel 0] - $x) < 1.0 || abs([lindex $channel 1] - $x) < 1.0} { return $channel }
    }
    error "floorplan: [$inst getName] faces no channel"
}
set halo $::env(MACRO_ROWS_HALO_X)
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set row_height [expr {[$site getHeight] / double($dbu)}]
set held 0
foreach channel [expr {$capture_mode eq "free" ? {} : $channels}] {
    set members {}
    set facing [lmap inst $lower { expr {[channel_of $inst $channels $dbu] eq $channel ? $inst : [continue]} }]
    if {$capture_mode eq "open" && [llength $facing] != 1} continue
    foreach inst $facing {
        set pattern [expr {$capture_mode eq "open" ? "*" : "*u_serializer/*"}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend members {*}[capture_cells [$iterm getNet] 0 $pattern]
            }
        }
    }
    set members [lsort -unique $members]
    if {![llength $members]} continue
    # registers counted at the size of the scan flip-flop that replaces them
    set area 0.0
    foreach cell $members {
        set master [expr {[[$cell getMaster] isSequential] ? $scan_master : [$cell getMaster]}]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    lassign $channel from to
    if {$capture_mode eq "open"} {
        set bottom [expr {$row_ly + ([info exists ::env(SRAM_CAPTURE_LIFT)] ? $::env(SRAM_CAPTURE_LIFT) : 0.0)}]
        set to [expr {$to + ([info exists ::env(SRAM_CAPTURE_EAST)] ? $::env(SRAM_CAPTURE_EAST) : 12.0)}]
        set height [expr {ceil($area / (0.6 * ($to - $from - 3 * $halo)) / $row_height) * $row_height}]
    } elseif {$capture_mode eq "foot"} {
        set bottom $row_ly
        set height [expr {ceil($area / (0.6 * ($to - $from - 2 * $halo)) / $row_height) * $row_height}]
        if {$height > $sram_height} { error "floorplan: capture registers of channel $from-$to need $height um" }
    } else {
        set from [expr {$from - 6.0}]
        set to [expr {$to + 6.0}]
        set bottom [expr {$row_ly + ceil(($block_uy + $halo - $row_ly) / $row_height) * $row_height}]
        set height [expr {ceil($area / (0.6 * ($to - $from)) / $row_height) * $row_height}]
    }
    set name [format "capture_%.0f" $from]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($from * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($to * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach cell $members { $group addInst $cell }
    incr held [llength $members]
    puts [format "floorplan: channel %.3f-%.3f holds %d capture cells, %.1f um2, in %.2f um" $from $to [llength $members] $area $height]
}
puts "floorplan: capture cells $capture_mode, $held held"

# pass-through fences
# The first stage sits at the west edge of the core and the second at the east edge, both within
# the lower row's height, each in its own exclusive region. The bus between them crosses on M6,
# over the SRAMs and the logic beside them, and clear of the detector.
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
set west_ux [expr {round(($core_lx + $port_strip + $fence_width) * $dbu)}]
set east_lx [expr {round(($core_ux - $port_strip - $fence_width) * $dbu)}]
set east_ux [expr {round(($core_ux - $port_strip) * $dbu)}]
if {$west_ux > round(($block_lx - $fence_gap) * $dbu) || $east_lx < round(($block_ux + $fence_gap) * $dbu)} {
    error "floorplan: a pass-through fence overlaps the SRAM block"
}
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

# test, register port, clocks and resets on the south edge, in the lower row's channels
set south_groups {
    {scan_en scan_in scan_out}
    {core_clk core_rst_n cfg_req cfg_we cfg_addr cfg_wdata}
    {fabric_clk fabric_rst_n cfg_ack cfg_rdata}
}
foreach group $south_groups span $channels {
    lassign $span from to
    place_along $block [bus_ports $block $group] M5 x $die_ly [expr {$from + 1.0}] [expr {$to - 1.0}]
}

# pass-through bus on the west and east edges within the lower row's height, bit 0 lowest
place_along $block [bus_ports $block {pt_in}] M4 y $die_lx [expr {$row_ly + 0.5}] [expr {$row_uy - 0.5}]
place_along $block [bus_ports $block {pt_out}] M4 y $die_ux [expr {$row_ly + 0.5}] [expr {$row_uy - 0.5}]

foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$term getName] has no place" }
}

# the floorplan as sized, before the scan flops take their place
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
