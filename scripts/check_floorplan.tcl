# KIT_LEFS, FLOORPLAN_DEF (as sized, before the scan flops), PLACED_DEF, SCAN_CHAINS and
# FLOW_CONFIG come from the environment.
set faults {}
proc fault {text} { lappend ::faults $text }
proc finish {} {
    foreach text $::faults { puts "check_floorplan: FAIL $text" }
    if {[llength $::faults]} {
        puts "check_floorplan: [llength $::faults] faults"
        exit 1
    }
    puts "check_floorplan: pass"
    exit 0
}

foreach name {KIT_LEFS FLOORPLAN_DEF PLACED_DEF SCAN_CHAINS FLOW_CONFIG} {
    if {![info exists ::env($name)]} { fault "$name is not set" }
}
if {[llength $faults]} finish
foreach file [concat $::env(KIT_LEFS) [list $::env(FLOORPLAN_DEF) $::env(PLACED_DEF) $::env(SCAN_CHAINS)] $::env(FLOW_CONFIG)] {
    if {![file readable $file]} { fault "$file is missing" }
}
if {[llength $faults]} finish

# flow settings
# FLOW_CONFIG may list several files, as the derivative's settings include the block's
set settings {}
foreach file $::env(FLOW_CONFIG) {
    set config [open $file]
    foreach line [split [read $config] \n] {
        if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}
proc setting {name} {
    if {![dict exists $::settings $name]} {
        fault "the flow sets no $name"
        return ""
    }
    dict get $::settings $name
}
# the fixed outline of the four-read block, unless the derivative's check gives its own
set fixed_die {0 0 203.555 132.082}
set fixed_core {6.48 6.48 197.046 125.55}
if {[info exists ::env(FIXED_DIE)] && $::env(FIXED_DIE) ne ""} { set fixed_die $::env(FIXED_DIE) }
if {[info exists ::env(FIXED_CORE)] && $::env(FIXED_CORE) ne ""} { set fixed_core $::env(FIXED_CORE) }
foreach {name expected} [list DIE_AREA $fixed_die CORE_AREA $fixed_core MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7] {
    if {[setting $name] ne $expected} { fault "the flow sets $name to [setting $name], not $expected" }
}
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {![string is double -strict $halo_x] || $halo_x < 2} { fault "macro keep-out across rows is '$halo_x' um, under 2 um" }
if {![string is double -strict $halo_y] || $halo_y < 2} { fault "macro keep-out along rows is '$halo_y' um, under 2 um" }
if {[llength $faults]} finish

foreach lef $::env(KIT_LEFS) { read_lef $lef }

# utilization of the fixed outline
# The floorplan DEF is read for its rows and components only, so that the placed design can be
# loaded afterwards.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core_lx ""
set in_components 0
set master_count {}
set def [open $::env(FLOORPLAN_DEF)]
while {[gets $def line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units]} continue
    if {[regexp {^ROW \S+ (\S+) ([0-9-]+) ([0-9-]+) \S+ DO ([0-9]+) BY 1 STEP ([0-9]+)} $line -> site_name x y count step]} {
        set ux [expr {$x + $count * $step}]
        if {$core_lx eq ""} { lassign [list $x $y $ux $y] core_lx core_ly core_ux core_uy }
        set core_lx [expr {min($core_lx, $x)}]
        set core_ly [expr {min($core_ly, $y)}]
        set core_ux [expr {max($core_ux, $ux)}]
        set core_uy [expr {max($core_uy, $y)}]
    } elseif {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        set in_components 0
    } elseif {$in_components && [string match "- *" $line]} {
        dict incr master_count [lindex [split $line] 2]
    }
}
close $def
if {$core_lx eq ""} { fault "the floorplan DEF has no rows"; finish }
foreach library [$db getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] * $def_units / $dbu}]
set core_width [expr {($core_ux - $core_lx) / double($def_units)}]
set core_height [expr {($core_uy + $row_height - $core_ly) / double($def_units)}]
set cell_area 0.0
dict for {name count} $master_count {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { fault "the floorplan DEF uses $name, which no LEF defines"; continue }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    set cell_area [expr {$cell_area + $count * [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "check_floorplan: core %.1f x %.1f um, %.1f%% of it cells and SRAMs as synthesized, %.2f:1" \
    $core_width $core_height $utilization $aspect]
if {$utilization > 52.5} { fault [format "utilization at the floorplan is %.1f%%, above 52%%" $utilization] }
if {abs($aspect - 1.6) > 0.02} { fault [format "the core is %.2f times as wide as high, not 1.6" $aspect] }

# placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [$site getWidth]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
if {$outline ne [lmap value $fixed_die { format %.3f $value }]} { fault "the die is $outline, not the fixed outline $fixed_die" }
puts [format "check_floorplan: die %s x %s um, %.0f um2" [um [$die dx]] [um [$die dy]] \
    [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "check_floorplan: %.1f%% of the core is taken by the placed cells and SRAMs" \
    [expr {100.0 * $placed_area / ([$core dx] * double([$core dy]))}]]

# SRAM arrangement and pass-through fences, by the block's own check, which sets macros (SRAMs
# by position), row_ly and row_uy (the height that the pass-through pins keep to)
set sram_check check_floorplan_row.tcl
if {[info exists ::env(SRAM_CHECK)] && $::env(SRAM_CHECK) ne ""} { set sram_check $::env(SRAM_CHECK) }
source [file join [file dirname [info script]] $sram_check]

# keep-outs: no row within the halo of an SRAM
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach macro $macros {
        set box [[lindex $macro 2] getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo_x * $dbu && [$box xMin] - $halo_x * $dbu < [$row_box xMax]
            && [$row_box yMin] < [$box yMax] + $halo_y * $dbu && [$box yMin] - $halo_y * $dbu < [$row_box yMax]} {
            fault "row [$row getName] lies within the keep-out of [lindex $macro 1]"
        }
    }
}

# pins: sides, halves, bit order and layers
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
proc side {box die} {
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set pins {}
foreach term [$block getBTerms] {
    set bpins [$term getBPins]
    if {![llength $bpins]} { fault "port [$term getName] has no pin"; continue }
    set boxes [[lindex $bpins 0] getBoxes]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set name [$term getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set pins $name [list [side $box $die] $x $y $layer]
    if {[$term getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach pin_box [$bpin getBoxes] {
                if {[[$pin_box getTechLayer] getName] ne "M9"} { fault "supply pin of $name on [[$pin_box getTechLayer] getName], not M9" }
            }
        }
        continue
    }
    if {[[$box getTechLayer] getRoutingLevel] > 7} { fault "pin $name on $layer, above M7" }
    set where [lindex [dict get $pins $name] 0]
    switch -regexp -- $name {
        {^s_axis_} { set want north; if {$x > $middle} { fault "$name lies in the east half" } }
        {^m_axis_} { set want north; if {$x < $middle} { fault "$name lies in the west half" } }
        {^(cfg_|scan_|core_clk|fabric_clk|core_rst_n|fabric_rst_n)} { set want south }
        {^pt_in\[} { set want west }
        {^pt_out\[} { set want east }
        default { set want "" ; fault "port $name has no assigned edge" }
    }
    if {$want ne "" && $where ne $want} { fault "pin $name is on the $where edge, not $want" }
    if {[regexp {^pt_} $name] && ($y < $row_ly || $y > $row_uy)} { fault "pin $name lies outside the SRAM row's height" }
}
proc bit_order {pins bus axis} {
    set positions {}
    for {set bit 0} {[dict exists $pins "$bus\[$bit\]"]} {incr bit} {
        lappend positions [lindex [dict get $pins "$bus\[$bit\]"] [expr {$axis eq "x" ? 1 : 2}]]
    }
    if {![llength $positions]} { fault "bus $bus has no pins"; return {} }
    if {$positions ne [lsort -integer -increasing -unique $positions]} { fault "bus $bus does not run from bit 0 upwards along its edge" }
    return $positions
}
if {[bit_order $pins pt_in y] ne [bit_order $pins pt_out y]} { fault "pt_in and pt_out do not have the same bit order and heights" }
bit_order $pins s_axis_tdata x
bit_order $pins m_axis_tdata x

# routing layers: supply wires only on the followpin layers and on M8 and M9
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire_box [$swire getWires] {
            if {[$wire_box isVia] || [$wire_box getWireShapeType] eq "DRCFILL"} continue
            set layer [[$wire_box getTechLayer] getName]
            if {$layer ni {M1 M2 M8 M9}} { fault "supply net [$net getName] has a wire on $layer"; break }
        }
    }
}

# scan chains: eight on core_clk and one on fabric_clk, stitched as listed, every scan flop in
# exactly one, enables on scan_en, and none ending on a flop that samples another domain or a port
proc io {iterm} { [$iterm getMTerm] getIoType }
proc repeater_output {inst} {
    # the output net of a buffer or inverter, else NULL
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return NULL }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[io $iterm] eq "INPUT"} { lappend inputs $iterm } elseif {[io $iterm] eq "OUTPUT"} { lappend outputs $iterm }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} { return NULL }
    [lindex $outputs 0] getNet
}
proc reached_from {block port} {
    # instance pins reached from a port through buffers, inverters and clock gates
    set found {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[io $iterm] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            dict set found "[$inst getName]/$pin" 1
            if {[string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend nets [repeater_output $inst]
            }
        }
    }
    return $found
}
set clock_pins [dict create core_clk [reached_from $block core_clk] fabric_clk [reached_from $block fabric_clk]]
set enable_pins [reached_from $block scan_en]
# A spare flop joins no chain while its clock pin is tied low. Once a change clocks it, it is held
# to the chains like every other flop.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clocked [expr {[dict exists [dict get $clock_pins core_clk] "[$inst getName]/CLK"]
        || [dict exists [dict get $clock_pins fabric_clk] "[$inst getName]/CLK"]}]
    if {[string match spare_* [$inst getName]] && !$clocked} {
        incr spare_flops
    } else {
        dict set scan_flops [$inst getName] 0
    }
}
set listed [open $::env(SCAN_CHAINS)]
set chains {}
foreach line [split [read $listed] \n] {
    if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+)$} $line -> chain clock count]} {
        dict set chains $chain [list $clock $count]
        set chain_members($chain) {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend chain_members($chain) $name
    }
}
close $listed
set clocks {}
foreach chain [dict keys $chains] { lappend clocks [lindex [dict get $chains $chain] 0] }
if {$clocks ne {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk fabric_clk}} {
    fault "chains run on $clocks, not eight on core_clk and one on fabric_clk"
}
proc downstream {net} {
    # the nets that a net reaches through buffers and inverters, itself included
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[io $iterm] eq "INPUT"} { lappend nets [repeater_output [$iterm getInst]] }
        }
    }
    return $found
}
dict for {chain entry} $chains {
    lassign $entry clock count
    set names $chain_members($chain)
    if {[llength $names] != $count} { fault "chain $chain lists [llength $names] flops, not $count" }
    set reach [downstream [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fault "chain $chain names $name, which the design lacks"; break }
        if {![dict exists $scan_flops $name]} { fault "$name in chain $chain is no scan flop"; break }
        if {[dict get $scan_flops $name]} { fault "$name stands in two chains" }
        dict set scan_flops $name 1
        set scan_input [[$inst findITerm SI] getNet]
        if {$scan_input eq "NULL" || ![dict exists $reach [$scan_input getName]]} { fault "chain $chain is broken before $name"; break }
        if {![dict exists [dict get $clock_pins $clock] "$name/CLK"]} { fault "$name in chain $chain is not clocked by $clock" }
        if {![dict exists $enable_pins "$name/SE"]} { fault "the enable of $name does not come from scan_en" }
        set reach [downstream [[$inst findITerm QN] getNet]]
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$out_net eq "NULL" || ![dict exists $reach [$out_net getName]]} { fault "chain $chain does not reach scan_out\[$chain\]" }
    set last [$block findInst [lindex $names end]]
    if {$last ne "NULL"} {
        set source [[$last findITerm D] getNet]
        while {$source ne "NULL"} {
            if {[llength [$source getBTerms]]} { fault "chain $chain ends on [$last getName], which samples a port"; break }
            set driver ""
            foreach iterm [$source getITerms] { if {[io $iterm] eq "OUTPUT"} { set driver [$iterm getInst] } }
            if {$driver eq ""} break
            if {[string match SDFH* [[$driver getMaster] getName]]} {
                if {![dict exists [dict get $clock_pins $clock] "[$driver getName]/CLK"]} {
                    fault "chain $chain ends on [$last getName], which samples another clock's flop"
                }
                break
            }
            set inputs [lmap iterm [$driver getITerms] { expr {[io $iterm] eq "INPUT" ? [$iterm getNet] : [continue]} }]
            if {[llength $inputs] != 1} break
            set source [lindex $inputs 0]
        }
    }
}

# balance of the core_clk chains
# A shift takes as many cycles as the longest chain has flops, so the core_clk chains are held
# within 2% of each other.
set core_lengths {}
dict for {chain entry} $chains {
    if {[lindex $entry 0] eq "core_clk"} { lappend core_lengths [lindex $entry 1] }
}
if {[llength $core_lengths]} {
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    if {$longest > 1.02 * $shortest} { fault "core_clk chains run from $shortest to $longest flops, more than 2% apart" }
    puts "check_floorplan: core_clk chains of $shortest to $longest flops"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} { fault "$unchained scan flops are in no chain" }
if {![dict size $scan_flops]} { fault "the design has no scan flops" }
puts "check_floorplan: [dict size $chains] chains over [dict size $scan_flops] scan flops, $spare_flops spare flops left out"

finish
