# scan chains
# After the first global placement the scan flops are stitched by location: chains 0 to 7 share
# the core_clk flops and chain 8 takes the fabric_clk flops, so that no chain mixes clocks. Each
# chain runs north through the west half of its strip and back south through the east half, so
# that it starts and ends near the south edge, where its ports are. No chain ends on a flop that
# samples another domain or a port, such as a synchronizer's first stage.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8

proc is_input {iterm} { expr {[[$iterm getMTerm] getIoType] eq "INPUT"} }
proc is_output {iterm} { expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"} }
proc is_repeater {inst} {
    # a buffer or inverter: one input, one output, no state
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[is_output $iterm]} { return [$iterm getNet] } }
    return "NULL"
}

# scan flops of each clock, found from the clock port through repeaters and clock gates
proc clock_sinks {block port} {
    set sinks {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![is_input $iterm]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master_name] && $pin eq "CLK"} {
                lappend sinks $inst
            } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[is_repeater $inst]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $sinks
}
set core_flops [clock_sinks $block core_clk]
set fabric_flops [clock_sinks $block fabric_clk]
set all_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend all_flops $inst }
}
if {[llength $core_flops] + [llength $fabric_flops] != [llength $all_flops]} {
    error "scan_stitch: [llength $all_flops] scan flops, but core_clk reaches [llength $core_flops]\
        and fabric_clk [llength $fabric_flops]"
}
foreach inst $core_flops { dict set domain [$inst getName] core }
foreach inst $fabric_flops { dict set domain [$inst getName] fabric }

# flops that must not end a chain
proc samples_outside {block inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] { if {[is_output $iterm]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 0 }
        if {[[$driver getMaster] isSequential]} {
            set name [$driver getName]
            return [expr {[dict exists $domain $name] && [dict get $domain $name] ne [dict get $domain [$inst getName]]}]
        }
        if {![is_repeater $driver]} { return 0 }
        set net "NULL"
        foreach iterm [$driver getITerms] { if {[is_input $iterm]} { set net [$iterm getNet] } }
    }
    return 0
}

# order of a chain by location
proc chain_order {flops} {
    set points [lmap inst $flops {
        lassign [$inst getLocation] x y
        list $x $y $inst
    }]
    set points [lsort -integer -index 0 $points]
    set half [expr {[llength $points] / 2}]
    set band [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set order {}
    foreach side {west east} part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
        set keyed [lmap point $part {
            lassign $point x y inst
            set row [expr {$y / $band}]
            set along [expr {$row % 2 == ($side eq "west" ? 0 : 1) ? $x : -$x}]
            list [expr {$side eq "west" ? $row : -$row}] $along $inst
        }]
        foreach point [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $point 2] }
    }
    return $order
}

# port buffer on a scan port
proc port_buffer {block port_net inner_net name location} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}
proc pin_location {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc inside_core {block location} {
    set core [$block getCoreArea]
    lassign $location x y
    list [expr {max([$core xMin], min($x, [$core xMax] - 2000))}] [expr {max([$core yMin], min($y, [$core yMax] - 2000))}]
}
proc remove_dangling {net} {
    # removes a net that drives nothing, with the tie cells and repeaters that drive only it
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { if {[is_input $iterm]} return }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set inputs {}
            foreach pin [$inst getITerms] { if {[is_input $pin]} { lappend inputs [$pin getNet] } }
            odb::dbInst_destroy $inst
            foreach input $inputs { if {$input ne "NULL"} { remove_dangling $input } }
        } elseif {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# stitch
set sorted [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]]
set per_chain [expr {int(ceil([llength $sorted] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lmap entry [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] { lindex $entry 1 }]
}
lappend chains $fabric_flops

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
    set order [chain_order $flops]
    # the last flop that samples within its domain ends the chain
    set safe [expr {[llength $order] - 1}]
    while {$safe >= 0 && [samples_outside $block [lindex $order $safe] $domain]} { incr safe -1 }
    if {$safe < 0} { error "scan_stitch: every flop of chain $chain samples outside its domain" }
    set order [concat [lreplace $order $safe $safe] [list [lindex $order $safe]]]

    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
        $out_term disconnect
        remove_dangling $old_net
    }
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
    port_buffer $block $in_net $previous "scan_in_buffer$chain" [inside_core $block [pin_location $in_term]]
    set index 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
            [$inst findITerm QN] connect $previous
        }
        incr index
    }
    set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
    $out_term connect $out_net
    port_buffer $block $previous $out_net "scan_out_buffer$chain" [inside_core $block [pin_location $out_term]]

    set clock [expr {$chain < $core_chains ? "core_clk" : "fabric_clk"}]
    puts $report "chain $chain $clock [llength $order]"
    foreach inst $order { puts $report "  [$inst getName]" }
    puts "scan_stitch: chain $chain on $clock has [llength $order] flops"
    incr chain
}
close $report
