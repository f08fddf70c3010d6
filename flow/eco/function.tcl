# Functional ECO on the routed layout: the patched netlist's cones of the changed registers are
# copied into the released database, and only the new cells are placed, repaired and routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach {corner spef} $::env(ECO_SPEF) { read_spef -corner $corner $spef }
source $::env(FLOW_SETTINGS)/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/6_0_timing_before.txt
# The support and the copies recurse once a gate of a cone.
interp recursionlimit {} 20000

set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_
set report [open $::env(REPORTS_DIR)/6_0_eco.txt w]
proc note {text} {
    puts "eco: $text"
    puts $::report $text
}

# pin directions and kinds of cell
proc cell_kind {master_name} {
    if {[info exists ::kinds($master_name)]} { return $::kinds($master_name) }
    set master [$::db findMaster $master_name]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match ICG* $master_name]} {
        set kind gate
    } elseif {[$master isSequential]} {
        set kind register
    } elseif {[string match TIE* $master_name]} {
        set kind tie
    } else {
        set kind logic
    }
    foreach mterm [$master getMTerms] { set ::pin_direction($master_name,[$mterm getName]) [$mterm getIoType] }
    set ::kinds($master_name) $kind
}
proc is_output {master_name pin} {
    cell_kind $master_name
    expr {$::pin_direction($master_name,$pin) eq "OUTPUT"}
}

# connections of both netlists, by net name
# side new is the patched netlist, side old the database. For each side: master and pins of each
# cell, the driver of each net, the direction and net of each port.
proc add_cell {side name master pins} {
    set ::cell_master($side,$name) $master
    set ::cell_pins($side,$name) $pins
    lappend ::cell_names($side) $name
    set inputs {}
    foreach {pin net} $pins {
        if {[is_output $master $pin]} {
            set ::net_driver($side,$net) [list $name $pin]
        } else {
            lappend inputs $net
        }
    }
    set ::cell_inputs($side,$name) $inputs
}
proc add_port {side name direction net} {
    set ::port_net($side,$name) [list $direction $net]
    lappend ::port_names($side) $name
    if {$direction eq "INPUT"} { set ::net_driver($side,$net) [list port $name] }
}

set file [open $::env(RESULTS_DIR)/eco_netlist.txt]
while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
        port { add_port new {*}[lrange $line 1 3] }
        cell { add_cell new {*}[lrange $line 1 3] }
    }
}
close $file

foreach term [$block getBTerms] {
    set net [$term getNet]
    add_port old [$term getName] [$term getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]
}
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    add_cell old [$inst getName] [[$inst getMaster] getName] $pins
}
note "patched netlist: [llength $cell_names(new)] cells; database: [llength $cell_names(old)] cells"

# support of a net: the registers, ports and macro pins that its combinational cone starts from
proc support {side net} {
    if {[info exists ::support($side,$net)]} { return $::support($side,$net) }
    set result {}
    if {[info exists ::net_driver($side,$net)]} {
        lassign $::net_driver($side,$net) name pin
        if {$name eq "port"} {
            set result [list port:$pin]
        } else {
            switch [cell_kind $::cell_master($side,$name)] {
                register { set result [list register:$name] }
                macro { set result [list macro:$name/$pin] }
                gate { set result [list gate:$name] }
                tie { set result {} }
                logic {
                    set parts {}
                    foreach input $::cell_inputs($side,$name) { lappend parts [support $side $input] }
                    set result [expr {[llength $parts] == 1 ? [lindex $parts 0] : [lsort -unique [concat {*}$parts]]}]
                }
            }
        }
    }
    set ::support($side,$net) $result
}
proc pin_net {side name pin} {
    if {![info exists ::cell_pins($side,$name)]} { return "" }
    set pins $::cell_pins($side,$name)
    expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}
}

# changed endpoints
# An endpoint is the data pin of a register, the enable pins of a clock gate, an input pin of a
# macro or an output port. It changes if the database lacks it or if its support differs. The
# scan outputs are left out because the patched netlist ties them off.
set free_ports $::env(ECO_FREE_PORTS)
set endpoints {}
set new_cells {}
foreach name $cell_names(new) {
    set master $cell_master(new,$name)
    set kind [cell_kind $master]
    if {$kind ni {register gate macro}} continue
    if {![info exists cell_master(old,$name)]} {
        lappend new_cells $name
        continue
    }
    foreach {pin net} $cell_pins(new,$name) {
        if {[is_output $master $pin] || $pin eq "CLK" && $kind ne "macro"} continue
        if {[support new $net] ne [support old [pin_net old $name $pin]]} { lappend endpoints [list $name $pin] }
    }
}
foreach name $port_names(new) {
    lassign $port_net(new,$name) direction net
    if {$direction ne "OUTPUT" || [lsearch -glob $free_ports [regsub {\[.*} $name {}]] >= 0} continue
    if {![info exists port_net(old,$name)] || [support new $net] ne [support old [lindex $port_net(old,$name) 1]]} {
        error "eco: output port $name changed, which this ECO does not rewire"
    }
}
foreach name $::env(ECO_EXTRA_REGISTERS) {
    if {[lsearch -exact -index 0 $endpoints $name] < 0} { lappend endpoints [list $name D] }
}
foreach name $new_cells { foreach {pin net} $cell_pins(new,$name) {
    if {![is_output $cell_master(new,$name) $pin] && $pin ne "CLK"} { lappend endpoints [list $name $pin] }
} }
note "[llength $new_cells] new registers and clock gates, [llength $endpoints] changed endpoints"
set changed [open $::env(RESULTS_DIR)/eco_changed.txt w]
foreach endpoint $endpoints { puts $changed [join $endpoint /] }
close $changed

# removal of the fillers and start of the incremental routing
remove_fillers
global_route -start_incremental
set start_location {}
set start_master {}
foreach inst [$block getInsts] {
    dict set start_location [$inst getName] [$inst getLocation]
    dict set start_master [$inst getName] [[$inst getMaster] getName]
}

# new registers and clock gates
# Flops become the scan flop of their drive and threshold, as at the floorplan of 1.0, and keep
# their netlist names. Their clock, scan input and scan enable are joined once they are placed.
proc new_net {} {
    set name "$::prefix[incr ::net_count]_net"
    while {[$::block findNet $name] ne "NULL"} { set name "$::prefix[incr ::net_count]_net" }
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name 1
    return $net
}
set net_count 0
set new_names {}
set touched {}
set added {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach name $new_cells {
    set master_name $cell_master(new,$name)
    if {[cell_kind $master_name] eq "register"} {
        if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
            error "eco: $name is a $master_name, which has no scan twin"
        }
        set master_name SDFHx${drive}_$suffix
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    lappend added $inst
    foreach {pin net} $cell_pins(new,$name) {
        if {[is_output $master_name $pin]} {
            set copy [new_net]
            [$inst findITerm $pin] connect $copy
            set copied($net) $copy
        }
    }
    if {[cell_kind $master_name] eq "register"} { [$inst findITerm SE] connect $scan_enable }

    # A new gate drives its registers through a buffer, as the tree builder left the gates of 1.0.
    if {[cell_kind $master_name] eq "gate"} {
        set gated [pin_net new $name GCLK]
        set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_BUFFER)] "${prefix}clkbuf_[llength $added]"]
        lappend added $buffer
        [$buffer findITerm A] connect $copied($gated)
        set copied($gated) [new_net]
        [$buffer findITerm Y] connect $copied($gated)
        foreach net [list [[$inst findITerm GCLK] getNet] $copied($gated)] { $net setSigType CLOCK }
    }
}

# copies of the cones
# A net of the patched netlist maps to the database's net of the same register, port or macro
# pin at a leaf, and to a copy of its driver inside the cone. An input port is taken behind its
# port buffer.
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return "NULL"
}

# a net and the nets behind buffers of it, start cells only
proc copies {root} {
    set result [list $root]
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[dict exists $::new_names [$inst getName]] || ![is_buffer $inst]} continue
            set out [[output_term $inst] getNet]
            if {$out ne "NULL"} {
                lappend result $out
                lappend nets $out
            }
        }
    }
    return $result
}

proc copy_net {net} {
    if {[info exists ::copied($net)]} { return $::copied($net) }
    if {![info exists ::net_driver(new,$net)]} { error "eco: net $net of the patched netlist has no driver" }
    lassign $::net_driver(new,$net) name pin
    if {$name eq "port"} {
        set copy [lindex [copies [[$::block findBTerm $pin] getNet]] 1]
        if {$copy eq ""} { set copy [[$::block findBTerm $pin] getNet] }
    } elseif {[cell_kind $::cell_master(new,$name)] in {register macro gate}} {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { error "eco: the database has no $name" }
        set copy [[$inst findITerm $pin] getNet]
        if {$copy eq "NULL"} {
            set copy [new_net]
            [$inst findITerm $pin] connect $copy
        }
    } else {
        set master_name $::cell_master(new,$name)
        set cell "$::prefix[incr ::cell_count]"
        while {[$::block findInst $cell] ne "NULL"} { set cell "$::prefix[incr ::cell_count]" }
        set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $cell]
        lappend ::added $inst
        puts $::cell_map "$cell $name"
        foreach {cell_pin cell_net} $::cell_pins(new,$name) {
            if {[is_output $master_name $cell_pin]} {
                set ::copied($cell_net) [new_net]
                [$inst findITerm $cell_pin] connect $::copied($cell_net)
            }
        }
        foreach {cell_pin cell_net} $::cell_pins(new,$name) {
            if {![is_output $master_name $cell_pin]} { [$inst findITerm $cell_pin] connect [copy_net $cell_net] }
        }
        return $::copied($net)
    }
    set ::copied($net) $copy
}
set cell_count 0
set cell_map [open $::env(RESULTS_DIR)/eco_cells.txt w]

# changed endpoints onto the copies
# The nets that they leave are kept for the sweep.
set left {}
foreach endpoint $endpoints {
    lassign $endpoint name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    set copy [copy_net [pin_net new $name $pin]]
    if {$old eq $copy} continue
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set left [$old getName] 1
        dict set touched [$old getName] 1
    }
    $iterm connect $copy
}
close $cell_map
note "[llength $added] cells added for the cones and new registers"

# dead gates
# Starting from the nets that the endpoints left, a cell whose outputs drive nothing is removed,
# and so on towards its inputs. Registers, macros and clock gates stay.
set removed {}
set queue [dict keys $left]
while {[llength $queue]} {
    set queue [lassign $queue net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver ne "" && [cell_kind [[$driver getMaster] getName]] in {logic tie}} {
        set live 0
        set inputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                if {$other ne $net && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]])} { set live 1 }
            } else {
                lappend inputs [$other getName]
            }
        }
        if {$live} continue
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        foreach input $inputs {
            dict set touched $input 1
            lappend queue $input
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $net_name
    }
}
set file [open $::env(RESULTS_DIR)/eco_removed.txt w]
foreach name $removed { puts $file $name }
close $file
note "[llength $removed] dead cells removed"

# registers behind a new clock gate
foreach name $new_cells {
    set clock [pin_net new $name CLK]
    if {[info exists copied($clock)]} { [[$block findInst $name] findITerm CLK] connect $copied($clock) }
}

# places of the new cells
# Each new cell goes to the weighted mean place of the other pins on its nets, repeated so that
# chains of new cells settle between their fixed ends. Pins of new cells weigh ECO_PLACE_PULL
# times those of start cells, which keeps a new cone together. Nets with more than 16 pins on
# start cells (resets, enables) do not pull.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }
set fixed_sum {0 0 0}
foreach inst $added {
    set name [$inst getName]
    set neighbours($name) {}
    set anchors($name) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set start_pins 0
        foreach other [$net getITerms] { if {![dict exists $new_names [[$other getInst] getName]]} { incr start_pins } }
        if {$start_pins > 16} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $new_names [$other_inst getName]]} {
                lappend neighbours($name) [$other_inst getName]
            } else {
                lappend anchors($name) [center $other_inst]
            }
        }
    }
    foreach point $anchors($name) { set fixed_sum [list [expr {[lindex $fixed_sum 0] + [lindex $point 0]}] \
        [expr {[lindex $fixed_sum 1] + [lindex $point 1]}] [expr {[lindex $fixed_sum 2] + 1}]] }
}
lassign $fixed_sum sum_x sum_y count
set middle [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
foreach inst $added { set position([$inst getName]) $middle }
set pull $::env(ECO_PLACE_PULL)
for {set pass 0} {$pass < 60} {incr pass} {
    foreach inst $added {
        set name [$inst getName]
        set x 0.0
        set y 0.0
        set weight 0
        foreach point $anchors($name) {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
            incr weight
        }
        foreach other $neighbours($name) {
            set x [expr {$x + $pull * [lindex $position($other) 0]}]
            set y [expr {$y + $pull * [lindex $position($other) 1]}]
            incr weight $pull
        }
        if {!$weight} continue
        set position($name) [list [expr {$x / $weight}] [expr {$y / $weight}]]
    }
}
foreach inst $added {
    $inst setLocation {*}[lmap value $position([$inst getName]) { expr {int($value)} }]
    $inst setPlacementStatus PLACED
}

# legalization with every other cell locked
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_location $name] && [dict get $start_location $name] ne [$inst getLocation]} { incr moved }
}
note "$moved start cells moved by the legalization"

# clock of the new registers and clock gates
# A sink goes on the nearest net of the existing tree that already clocks registers: under its
# own gate where the gate is in the database, else under the core clock. A new gate goes one
# buffer above that net, so that the gate and its buffer take the place of the leaf buffer and
# its registers stay near the mean arrival, which ports' registers must.
proc driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [center [$iterm getInst]] }
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc clock_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[dict exists $::new_names [$inst getName]]} continue
            set kind [cell_kind [[$inst getMaster] getName]]
            if {$kind eq "register" && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            } elseif {$kind eq "logic" && [is_buffer $inst]} {
                lappend nets [[output_term $inst] getNet]
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}
proc nearest {nets point} {
    set best ""
    foreach net $nets {
        lassign [driver_center $net] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
foreach name $new_cells {
    set clock [pin_net new $name CLK]
    if {[info exists copied($clock)]} continue
    lassign $net_driver(new,$clock) source pin
    if {$source eq "port"} {
        set root [[$block findBTerm $pin] getNet]
    } else {
        set root [[[$block findInst $source] findITerm $pin] getNet]
    }
    set inst [$block findInst $name]
    if {![info exists leaves([$root getName])]} { set leaves([$root getName]) [clock_leaves $root] }
    set net [nearest $leaves([$root getName]) [center $inst]]
    if {[cell_kind [[$inst getMaster] getName]] eq "gate"} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [is_buffer [$iterm getInst]]} {
                set net [[[$iterm getInst] findITerm A] getNet]
                break
            }
        }
    }
    [$inst findITerm CLK] connect $net
    dict set touched [$net getName] 1
}

# buffered copies of far sources
# An input of a new cell on a net of more than 16 pins (reset, scan enable) moves to the nearest
# copy of that net behind buffers of the existing tree.
set moved_inputs 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"
            || [[$iterm getMTerm] getName] eq "CLK" || [llength [$net getITerms]] <= 16} continue
        if {[dict exists $touched [$net getName]] && [string match $prefix* [$net getName]]} continue
        set name [$net getName]
        if {![info exists buffered($name)]} { set buffered($name) [copies $net] }
        set best [nearest $buffered($name) [center $inst]]
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            dict set touched $name 1
            dict set touched [$best getName] 1
            incr moved_inputs
        }
    }
}
note "$moved_inputs inputs of new cells moved to buffered copies of their source"

# scan chains
# The new flops on one clock net form a run, ordered from the one nearest the chain by nearest
# neighbour, and the run enters the chain of its clock just ahead of the start flop nearest to it.
# Shift paths then stay on one branch of the tree, and the chain keeps its order, inversions and
# last flop.
set chains {}
set file [open $::env(RESULTS_DIR)/6_0_scan_chains.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
        dict set chains $chain clock $clock
        dict set chains $chain flops {}
    } elseif {[string trim $line] ne ""} {
        dict with chains $chain { lappend flops [string trim $line] }
    }
}
close $file
proc clock_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] { if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}
proc distance {inst other} {
    lassign [center $inst] x y
    lassign [center $other] other_x other_y
    expr {abs($x - $other_x) + abs($y - $other_y)}
}
set runs {}
foreach name $new_cells {
    set inst [$block findInst $name]
    if {[cell_kind [[$inst getMaster] getName]] eq "register"} { dict lappend runs [[[$inst findITerm CLK] getNet] getName] $inst }
}
set inserted 0
dict for {clock_net flops} $runs {
    set clock [clock_port [$block findNet $clock_net]]
    set best ""
    dict for {chain data} $chains {
        if {[dict get $data clock] ne $clock} continue
        foreach flop [dict get $data flops] {
            if {[dict exists $new_names $flop]} continue
            set start_flop [$block findInst $flop]
            foreach inst $flops {
                set gap [distance $inst $start_flop]
                if {$best eq "" || $gap < $best_gap} {
                    set best [list $chain $flop $inst]
                    set best_gap $gap
                }
            }
        }
    }
    if {$best eq ""} { error "eco: no scan chain on $clock for the flops on $clock_net" }
    lassign $best chain flop first

    set order [list $first]
    set rest [lsearch -all -inline -not -exact $flops $first]
    while {[llength $rest]} {
        set next ""
        foreach inst $rest {
            set gap [distance [lindex $order end] $inst]
            if {$next eq "" || $gap < $next_gap} {
                set next $inst
                set next_gap $gap
            }
        }
        lappend order $next
        set rest [lsearch -all -inline -not -exact $rest $next]
    }
    set order [lreverse $order]

    set next [[$block findInst $flop] findITerm SI]
    set net [$next getNet]
    dict set touched [$net getName] 1
    $next disconnect
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $next connect $net
    set names [dict get $chains $chain flops]
    dict set chains $chain flops [linsert $names [lsearch -exact $names $flop] {*}[lmap inst $order { $inst getName }]]
    incr inserted [llength $order]
}
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain data} $chains {
    puts $file "chain $chain [dict get $data clock] [llength [dict get $data flops]]"
    foreach flop [dict get $data flops] { puts $file "  $flop" }
}
close $file
note "$inserted new flops stitched into the scan chains"

# timing repair on the new nets
# The new nets are timed on estimates from the placement, the others on the sign-off parasitics
# of 1.0 read over them. Every other cell and net is dont_touch, so repair can only size the new
# cells and buffer the nets that they touch.
estimate_parasitics -placement
foreach {corner spef} $::env(ECO_SPEF) { read_spef -corner $corner $spef }
set free_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [$net getSigType] ne "CLOCK"} {
            dict set free_nets [$net getName] 1
        }
    }
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} { lappend held $inst }
}
foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} { lappend held $net }
}
foreach object $held { $object setDoNotTouch 1 }
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
foreach object $held { $object setDoNotTouch 0 }

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_location $name] && ![dict exists $new_names $name]} {
        dict set new_names $name 1
        lappend added $inst
    }
}
legalize
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_location $name]} continue
    if {[dict get $start_location $name] ne [$inst getLocation]} {
        incr moved
        puts $report "moved: $name from [dict get $start_location $name] to [$inst getLocation]"
    }
    if {[dict get $start_master $name] ne [[$inst getMaster] getName]} { incr resized }
}
note "[llength $added] cells added in all, $moved start cells moved, $resized resized"

# routing
# Every net with a changed pin loses its wires and is routed again.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
note "$rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# results
estimate_parasitics -global_routing
foreach {corner spef} $::env(ECO_SPEF) { read_spef -corner $corner $spef }
timing_summary $::env(REPORTS_DIR)/6_0_timing_after.txt
set removed_count [llength $removed]
note "summary: [llength $added] cells added, $removed_count removed, $resized resized, $moved moved, $rerouted nets rerouted"
close $report
write_def $::env(RESULTS_DIR)/6_0_eco.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
