# scan chains
# After the first global placement the scan flops are stitched by clock branch: chains 0 to 7
# share the core_clk flops and chain 8 takes the fabric_clk flops, so that no chain mixes clocks.
# A branch is the set of flops on one clock net at this point, the gated net of one clock gate or
# the ungated net of a clock port. The tree builder balances the branches against each other only
# to its skew limit, so a scan input that follows a flop of another branch needs hold buffers.
# Each branch is therefore stitched in one piece, in location order, and a chain crosses to
# another branch only where a piece ends.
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

# scan flops of each clock with their branch, found from the clock port through repeaters and
# clock gates
proc clock_sinks {block port} {
    set sinks {}
    set root [[$block findBTerm $port] getNet]
    if {$root eq "NULL"} { return {} }
    set nets [list [list $root [$root getName]]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net branch
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![is_input $iterm]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master_name] && $pin eq "CLK"} {
                lappend sinks [list $inst $branch]
            } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL"} { lappend nets [list $gated [$gated getName]] }
            } elseif {[is_repeater $inst]} {
                lappend nets [list [output_net $inst] $branch]
            }
        }
    }
    return $sinks
}
set core_sinks [clock_sinks $block core_clk]
set fabric_sinks [clock_sinks $block fabric_clk]
set all_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend all_flops $inst }
}
if {[llength $core_sinks] + [llength $fabric_sinks] != [llength $all_flops]} {
    error "scan_stitch: [llength $all_flops] scan flops, but core_clk reaches [llength $core_sinks]\
        and fabric_clk [llength $fabric_sinks]"
}
set ::scan_domain {}
foreach sink $core_sinks { dict set ::scan_domain [[lindex $sink 0] getName] core }
foreach sink $fabric_sinks { dict set ::scan_domain [[lindex $sink 0] getName] fabric }

# flops that must not end a chain
# These are the flops whose data input sees a port or a flop of the other clock through any
# logic, such as a synchronizer's first stage. The cone is searched only for a flop that could end
# a chain.
proc samples_outside {inst} {
    set own [dict get $::scan_domain [$inst getName]]
    set nets [list [[$inst findITerm D] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} { return 1 }
        foreach iterm [$net getITerms] {
            if {![is_output $iterm]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                set name [$driver getName]
                if {[dict exists $::scan_domain $name] && [dict get $::scan_domain $name] ne $own} { return 1 }
                continue
            }
            foreach input [$driver getITerms] {
                if {[is_input $input] && [[$input getMTerm] getSigType] ni {POWER GROUND}} { lappend nets [$input getNet] }
            }
        }
    }
    return 0
}
set ::scan_may_end {}
proc may_end {inst} {
    set name [$inst getName]
    if {![dict exists $::scan_may_end $name]} { dict set ::scan_may_end $name [expr {![samples_outside $inst]}] }
    dict get $::scan_may_end $name
}

# points
# A flop is kept as {x y inst branch}.
proc flop_points {sinks} {
    lmap sink $sinks {
        lassign $sink inst branch
        lassign [$inst getLocation] x y
        list $x $y $inst $branch
    }
}
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
proc path_length {entry points exit} {
    set length 0
    set previous $entry
    foreach point [concat $points [list $exit]] {
        incr length [distance $previous $point]
        set previous $point
    }
    return $length
}

# pieces of a chain: runs of flops of one branch, with their centroids
proc pieces {points} {
    set runs {}
    set run {}
    foreach point $points {
        if {[llength $run] && [lindex $run end 3] ne [lindex $point 3]} {
            lappend runs $run
            set run {}
        }
        lappend run $point
    }
    if {[llength $run]} { lappend runs $run }
    lmap run $runs {
        set count [llength $run]
        set sum_x 0
        set sum_y 0
        foreach point $run {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $run
    }
}

# order within a piece: bands across one axis taken along it, alternating direction
proc sweep {points axis reverse rising band} {
    set along [expr {$axis eq "x" ? 0 : 1}]
    set across [expr {1 - $along}]
    set slots [lsort -integer -unique [lmap point $points { expr {[lindex $point $along] / $band} }]]
    if {$reverse} { set slots [lreverse $slots] }
    set rank {}
    set index 0
    foreach slot $slots {
        dict set rank $slot $index
        incr index
    }
    set keyed [lmap point $points {
        set position [dict get $rank [expr {[lindex $point $along] / $band}]]
        set coordinate [lindex $point $across]
        list $position [expr {(($position % 2) == 0) == $rising ? $coordinate : -$coordinate}] $point
    }]
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# the last flop that may end a chain moves to its end
proc end_safely {order} {
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && ![may_end [lindex $order $index 2]]} { incr index -1 }
    if {$index < 0} { return {} }
    concat [lreplace $order $index $index] [list [lindex $order $index]]
}

# pieces in a U: the western half northwards, the eastern half southwards
proc u_shape {pieces} {
    set total 0
    foreach piece $pieces { incr total [lindex $piece 2] }
    set west {}
    set east {}
    set before 0
    foreach piece [lsort -integer -index 0 $pieces] {
        set count [lindex $piece 2]
        if {2 * $before + $count < $total} { lappend west $piece } else { lappend east $piece }
        incr before $count
    }
    concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]
}

# flops of the pieces in turn, each piece swept in the direction that gives the shortest path from
# the flop before it to the next piece
proc sweep_pieces {pieces entry exit band} {
    set order {}
    set previous $entry
    set last [expr {[llength $pieces] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        set run [lindex $pieces $index 3]
        set next [expr {$index < $last ? [lrange [lindex $pieces [expr {$index + 1}]] 0 1] : $exit}]
        set best ""
        foreach axis {x y} {
            foreach reverse {0 1} {
                foreach rising {0 1} {
                    set candidate [sweep $run $axis $reverse $rising $band]
                    if {$index == $last && [llength [end_safely $candidate]]} { set candidate [end_safely $candidate] }
                    set length [path_length $previous $candidate $next]
                    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $candidate] }
                }
            }
        }
        lappend order {*}[lindex $best 1]
        set previous [lindex $order end]
    }
    end_safely $order
}

# order of a chain
# Two arrangements of the pieces are tried, and the one with the shorter path from scan_in to
# scan_out is kept: a U over all pieces, and one that starts and ends on the two southernmost
# pieces with a U over the rest between them. Either way the chain starts and ends near the
# south edge where its region allows.
proc chain_order {points entry exit band} {
    set pieces [pieces $points]
    set arrangements [list [u_shape $pieces]]
    if {[llength $pieces] > 2} {
        set by_height [lsort -integer -index 1 $pieces]
        set first [lindex $by_height 0]
        set last [lindex $by_height 1]
        set middle [u_shape [lrange $by_height 2 end]]
        if {[lindex $first 0] > [lindex $last 0]} { set middle [lreverse $middle] }
        lappend arrangements [concat [list $first] $middle [list $last]]
    }
    set best ""
    foreach arrangement $arrangements {
        set order [sweep_pieces $arrangement $entry $exit $band]
        if {![llength $order]} { return {} }
        set length [path_length $entry $order $exit]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $order] }
    }
    lindex $best 1
}

# links from a flop of one branch to a flop of another
proc cross_links {order} {
    set links 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[lindex $order $index 3] ne [lindex $order [expr {$index - 1}] 3]} { incr links }
    }
    return $links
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

# chains of core_clk
# The branches are laid end to end from west to east by their centroids, each branch from west to
# east, and the sequence is cut into equal chains, so that a cut splits at most one branch.
set band [expr {round(5.4 * $dbu)}]
set by_branch {}
foreach point [flop_points $core_sinks] { dict lappend by_branch [lindex $point 3] $point }
set branches {}
dict for {branch points} $by_branch {
    set sum_x 0
    foreach point $points { incr sum_x [lindex $point 0] }
    lappend branches [list [expr {$sum_x / [llength $points]}] $branch [lsort -integer -index 0 $points]]
}
set sequence {}
foreach entry [lsort -integer -index 0 [lsort -index 1 $branches]] { lappend sequence {*}[lindex $entry 2] }
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {[llength $sequence] / $core_chains + ($chain < [llength $sequence] % $core_chains)}]
    lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
}
lappend chains [flop_points $fabric_sinks]
puts "scan_stitch: [dict size $by_branch] core_clk branches,\
    [llength [lsort -unique [lmap sink $fabric_sinks { lindex $sink 1 }]]] fabric_clk branches"

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
set crossings 0
foreach points $chains {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set entry [pin_location $in_term]
    set exit [pin_location $out_term]
    set order [chain_order $points $entry $exit $band]
    if {![llength $order]} { error "scan_stitch: every flop of chain $chain samples outside its domain" }
    set length [expr {[path_length $entry $order $exit] / $dbu}]
    set links [cross_links $order]
    incr crossings $links
    set branch_count [llength [lsort -unique [lmap point $order { lindex $point 3 }]]]
    set order [lmap point $order { lindex $point 2 }]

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
    puts "scan_stitch: chain $chain on $clock has [llength $order] flops of $branch_count branches,\
        $links links across branches, $length um from port to port"
    incr chain
}
close $report
puts "scan_stitch: $crossings links across branches in all chains"
