# SRAM clock pins back on their gates
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $net_name]
}

# root buffers of the gated branches sized by their loads
# The tree builder puts its root cell, a BUFx16f, below every clock gate, also where the gate's
# branch holds a dozen flops. A root that drives 16 flops or fewer becomes a BUFx8, and one that
# drives up to 32 flops or a few buffers a BUFx12; in a branch that runs, its clock power falls
# with the cell's own.
set resized {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    foreach iterm [$gated getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set root [$iterm getInst]
        if {[[$root getMaster] getName] ne "BUFx16f_ASAP7_75t_L"} continue
        set flops 0
        set buffers 0
        foreach load [[[$root findITerm Y] getNet] getITerms] {
            if {[[$load getMTerm] getIoType] ne "INPUT"} continue
            if {[string match BUF* [[[$load getInst] getMaster] getName]]} { incr buffers } else { incr flops }
        }
        if {!$buffers && $flops <= 16} {
            set size BUFx8_ASAP7_75t_L
        } elseif {(!$buffers && $flops <= 32) || (!$flops && $buffers <= 8)} {
            set size BUFx12_ASAP7_75t_L
        } else {
            continue
        }
        $root swapMaster [[ord::get_db] findMaster $size]
        dict incr resized $size
    }
}
puts "clock_tree_done: gated root buffers resized: $resized"

set_propagated_clock [all_clocks]
source scripts/clock_report.tcl
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

# clock trunks
# The trunk of a clock is the net of its port and every net of a buffer reached from there
# through buffers alone. Each entry holds the driving pin, the net, where it is driven and its
# arrival at SS and FF.
proc clock_trunk {clock} {
    set block [ord::get_db_block]
    set trunk {}
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set pin [get_pins [$inst getName]/Y]
            lappend trunk [list [$inst getName]/Y [$output getNet] {*}[lrange [$output getAvgXY] 1 2] \
                [clock_pin_arrival $pin slow $clock] [clock_pin_arrival $pin fast $clock]]
            lappend nets [$output getNet]
        }
    }
    return $trunk
}

# SRAM clocks ahead of the registers
# An SRAM needs 50 ps of hold on every input. Behind a gate balanced as a register its clock came
# 170 ps after the registers at the slow corner, which cost about 4,500 hold buffers. Each SRAM
# gate is made stronger, for a sharp edge on the 25 fF clock pin, and its clock input is moved to
# the trunk net of the register tree that brings the SRAM clock about 60 ps before the registers'
# mean. The SRAMs' own inputs then keep setup slack, and their outputs gain it.
set sram_lead 60.0
set sram_gates {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set gate [[[$block findNet $net_name] getFirstOutput] getInst]
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    lappend sram_gates [list $gate $inst_name/$pin_name]
}
estimate_parasitics -placement
set trunk [clock_trunk core_clk]
set mean [register_mean_arrival core_clk slow]
foreach entry $sram_gates {
    lassign $entry gate sram_pin
    set gate_pin [$gate findITerm CLK]
    set gate_delay [expr {[clock_pin_arrival [get_pins $sram_pin] slow core_clk] - [clock_pin_arrival [get_pins [$gate getName]/CLK] slow core_clk]}]
    set wanted [expr {$mean - $sram_lead - $gate_delay}]
    lassign [$gate_pin getAvgXY] found gate_x gate_y
    # the nearest trunk net whose arrival is within 15 ps of the wanted one, else the closest in time
    set best ""
    foreach candidate $trunk {
        lassign $candidate driver net x y slow
        set miss [expr {abs($slow - $wanted)}]
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        set cost [expr {($miss > 15.0 ? $miss * 10.0 : 0.0) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $driver $net $distance $slow] }
    }
    lassign $best cost driver net distance slow
    $gate_pin disconnect
    $gate_pin connect $net
    puts [format "sram clock: %s on %s, wanted %.1f ps, trunk %.1f ps, %.1f um away" \
        [$gate getName] $driver $wanted $slow $distance]
}
estimate_parasitics -placement

# SRAM clocks balanced against their read data
# The lead that spares the SRAM inputs their hold padding also brings the read data early to
# the registers that capture it. Each SRAM gate is tried on every trunk net within 40 um and
# kept on the one where the smaller of the two hold slacks at FF, into the SRAM and out of it, is
# largest, as long as both sides keep 100 ps of setup slack at SS. It moves only for a gain of
# 2 ps or more.
proc worst_slack {args} {
    set worst 1e9
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}

proc sram_slacks {sram} {
    set inputs [get_pins $sram/*]
    set clock [get_pins $sram/clk]
    list [worst_slack -to $inputs -path_delay min -scenes fast] [worst_slack -from $clock -path_delay min -scenes fast] \
        [worst_slack -to $inputs -path_delay max -scenes slow] [worst_slack -from $clock -path_delay max -scenes slow]
}

foreach entry $sram_gates {
    lassign $entry gate sram_pin
    set sram [file dirname $sram_pin]
    set gate_pin [$gate findITerm CLK]
    lassign [$gate_pin getAvgXY] found gate_x gate_y
    set old_net [$gate_pin getNet]
    lassign [sram_slacks $sram] in_hold out_hold in_setup out_setup
    set before [expr {min($in_hold, $out_hold)}]
    set best [list $before $old_net current $in_hold $out_hold]
    foreach candidate $trunk {
        lassign $candidate driver net x y
        if {$net eq $old_net || (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) > 40.0} continue
        $gate_pin disconnect
        $gate_pin connect $net
        estimate_parasitics -placement
        lassign [sram_slacks $sram] now_in_hold now_out_hold now_in_setup now_out_setup
        set even [expr {min($now_in_hold, $now_out_hold)}]
        if {$now_in_setup >= 100.0 && $now_out_setup >= 100.0 && $even > [lindex $best 0]} {
            set best [list $even $net $driver $now_in_hold $now_out_hold]
        }
    }
    lassign $best even net driver now_in_hold now_out_hold
    if {$even < $before + 2.0} { lassign [list $old_net current $in_hold $out_hold] net driver now_in_hold now_out_hold }
    $gate_pin disconnect
    $gate_pin connect $net
    estimate_parasitics -placement
    puts [format "sram balance: %s, hold at FF %.1f ps in and %.1f ps out, now %.1f and %.1f ps on %s" \
        $sram $in_hold $out_hold $now_in_hold $now_out_hold $driver]
}

# port registers at the mean
# Every data port has a hold budget of 0 ps from the mean clock arrival of its clock's registers,
# so a register that takes an input and is clocked after the mean needs hold padding, and
# sign-off holds the registers at ports within 30 ps of the mean. The branch that clocks such
# registers, their clock gate or else the buffer that hangs them on the trunk, is tried on the
# two trunk nets predicted to bring them nearest the mean at SS and FF and on the net one level
# up, since a long wire there is not predicted, and one size larger if late or smaller if early.
# Every try is measured, and the best is kept if it comes at least 2 ps nearer.
proc branch_head {inst trunk_nets} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    while {$driver ne "NULL"} {
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} { return $cell }
        set input [[$cell findITerm A] getNet]
        if {[dict exists $trunk_nets [$input getName]]} { return $cell }
        set driver [$input getFirstOutput]
    }
    return ""
}

proc branch_registers {head} {
    set pins {}
    set nets [list [[$head findITerm [expr {[string match ICG* [[$head getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}

proc branch_arrival {pins clock} {
    set slow 0.0
    set fast 0.0
    foreach pin $pins {
        set slow [expr {$slow + [clock_pin_arrival $pin slow $clock]}]
        set fast [expr {$fast + [clock_pin_arrival $pin fast $clock]}]
    }
    list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]
}

# The branch's registers against the mean of the other registers of its clock, since a branch
# that holds a large share of them drags the mean along when it moves. start is the branch's own
# arrival that the mean was taken with.
proc branch_lateness {pins clock means start} {
    lassign $means mean_slow mean_fast count
    lassign $start start_slow start_fast
    set own [llength $pins]
    lassign [branch_arrival $pins $clock] slow fast
    list [expr {$slow - ($count * $mean_slow - $own * $start_slow) / ($count - $own)}] \
        [expr {$fast - ($count * $mean_fast - $own * $start_fast) / ($count - $own)}]
}

set trunk_nets {}
foreach clock {core_clk fabric_clk} {
    dict set trunks $clock [clock_trunk $clock]
    dict set trunk_nets [[[$block findBTerm $clock] getNet] getName] $clock
    foreach entry [dict get $trunks $clock] { dict set trunk_nets [[lindex $entry 1] getName] $clock }
    dict set means $clock [list [register_mean_arrival $clock slow] [register_mean_arrival $clock fast] \
        [llength [all_registers -clock $clock -edge_triggered -clock_pins]]]
}
set data_inputs [get_ports -filter "direction == input" {pt_in* cfg_* s_axis_* m_axis_tready scan_in*}]
set data_outputs [get_ports -filter "direction == output" {pt_out* cfg_* m_axis_* s_axis_tready scan_out*}]
set port_registers {}
foreach end [find_timing_paths -from $data_inputs -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[get_property $end endpoint] instance]] 1
}
foreach end [find_timing_paths -to $data_outputs -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[get_property $end startpoint] instance]] 1
}
set heads {}
foreach name [dict keys $port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set head [branch_head $inst $trunk_nets]
    if {$head ne ""} { dict set heads [$head getName] $name 1 }
}

set moved 0
foreach head_name [lsort [dict keys $heads]] {
    set head [$block findInst $head_name]
    set pins [branch_registers $head]
    set gated [string match ICG* [[$head getMaster] getName]]
    if {![llength $pins] || [dict size [dict get $heads $head_name]] * 2 < [llength $pins]} continue
    set input [$head findITerm [expr {$gated ? "CLK" : "A"}]]
    set output_net [[$head findITerm [expr {$gated ? "GCLK" : "Y"}]] getNet]
    if {![dict exists $trunk_nets [[$input getNet] getName]]} continue
    set clock [dict get $trunk_nets [[$input getNet] getName]]
    set start [branch_arrival $pins $clock]
    lassign [branch_lateness $pins $clock [dict get $means $clock] $start] late_slow late_fast
    set before [expr {max(abs($late_slow), abs($late_fast))}]
    if {$before < 3.0} continue
    set input_pin [get_pins $head_name/[[$input getMTerm] getName]]
    set at_slow [clock_pin_arrival $input_pin slow $clock]
    set at_fast [clock_pin_arrival $input_pin fast $clock]
    lassign [$input getAvgXY] found head_x head_y
    set old_net [$input getNet]
    set old_master [$head getMaster]
    set ranked {}
    foreach candidate [dict get $trunks $clock] {
        lassign $candidate driver net x y slow fast
        if {$net eq $old_net || $net eq $output_net} continue
        set miss [expr {max(abs($late_slow + $slow - $at_slow), abs($late_fast + $fast - $at_fast))}]
        set distance [expr {(abs($x - $head_x) + abs($y - $head_y)) / double($dbu)}]
        lappend ranked [list [expr {$miss + 0.05 * $distance}] $driver $net]
    }
    set nets [list [list current $old_net]]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 1] { lappend nets [lrange $candidate 1 2] }
    set parent [$old_net getFirstOutput]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        set upper [[[$parent getInst] findITerm A] getNet]
        if {[dict exists $trunk_nets [$upper getName]] && $upper ni [lmap entry $nets { lindex $entry 1 }]} {
            lappend nets [list "[[$parent getInst] getName]/A" $upper]
        }
    }
    set masters [list $old_master]
    set sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set size [lsearch $sizes [$old_master getName]]
    if {$late_slow > 0 && $late_fast > 0 && $size >= 0} {
        set other [lindex $sizes [expr {$size + 1}]]
        if {[string range $other 0 2] eq [string range [$old_master getName] 0 2]} { lappend masters [[ord::get_db] findMaster $other] }
    } elseif {$late_slow < 0 && $late_fast < 0 && $size > 0} {
        set other [lindex $sizes [expr {$size - 1}]]
        if {[string range $other 0 2] eq [string range [$old_master getName] 0 2]} { lappend masters [[ord::get_db] findMaster $other] }
    }
    set best [list $before current $old_net $old_master $late_slow $late_fast]
    foreach master $masters {
        $head swapMaster $master
        foreach entry $nets {
            lassign $entry driver net
            if {$master eq $old_master && $net eq $old_net} continue
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            lassign [branch_lateness $pins $clock [dict get $means $clock] $start] now_slow now_fast
            set miss [expr {max(abs($now_slow), abs($now_fast))}]
            if {$miss < [lindex $best 0]} { set best [list $miss $driver $net $master $now_slow $now_fast] }
        }
    }
    lassign $best miss driver net master now_slow now_fast
    if {$miss > $before - 2.0} {
        lassign [list current $old_net $old_master] driver net master
    }
    $head swapMaster $master
    $input disconnect
    $input connect $net
    if {$net ne $old_net || $master ne $old_master} {
        set result [format "%s on %s, now %+.1f ps at SS and %+.1f ps at FF" [$master getName] $driver $now_slow $now_fast]
        estimate_parasitics -placement
        lassign [dict get $means $clock] mean_slow mean_fast count
        lassign [branch_arrival $pins $clock] slow fast
        dict set means $clock [list [expr {$mean_slow + [llength $pins] * ($slow - [lindex $start 0]) / $count}] \
            [expr {$mean_fast + [llength $pins] * ($fast - [lindex $start 1]) / $count}] $count]
        incr moved
    } else {
        set result "kept"
    }
    puts [format "port registers: %s, %d of %d registers at ports, %+.1f ps from the mean at SS and %+.1f ps at FF, %s" \
        $head_name [dict size [dict get $heads $head_name]] [llength $pins] $late_slow $late_fast $result]
}
estimate_parasitics -placement
puts "clock_tree_done: $moved branches of port registers brought nearer the mean"

# clock gates of a pipeline on one net
# Registers of consecutive stages behind two clock gates hand their data over through a
# multiplexer or nothing at all. Where the two gates hang on trunk nets that part near the root,
# the two clock paths share little, so the derates take the most off these short paths. Two
# gates within 40 um of each other with eight or more paths under 25 ps of hold slack between
# them are put on one net, that of either gate, whichever keeps both branches nearer the mean,
# unless that takes a branch further from the mean than 8 ps and than before. Each gate moves at
# most once.
proc gate_of {pin trunk_nets} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return "" }
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} { return "" }
    set head [branch_head $inst $trunk_nets]
    if {$head eq "" || ![string match ICG* [[$head getMaster] getName]]} { return "" }
    return $head
}

proc pair_miss {branches clock means starts} {
    set miss 0.0
    foreach pins $branches start $starts {
        foreach late [branch_lateness $pins $clock $means $start] { set miss [expr {max($miss, abs($late))}] }
    }
    return $miss
}

set pairs {}
foreach end [find_timing_paths -path_delay min -scenes fast -slack_max 25 -group_path_count 1000000 -endpoint_path_count 1] {
    set launch [gate_of [get_property $end startpoint] $trunk_nets]
    set capture [gate_of [get_property $end endpoint] $trunk_nets]
    if {$launch eq "" || $capture eq "" || $launch eq $capture} continue
    dict incr pairs [list [$launch getName] [$capture getName]]
}
set ranked [lsort -integer -decreasing -index 1 [lmap {pair count} $pairs { list $pair $count }]]
set locked {}
set shared 0
foreach entry $ranked {
    lassign $entry pair count
    if {$count < 8} break
    if {[lindex $pair 0] in $locked || [lindex $pair 1] in $locked} continue
    set gates [lmap name $pair { $block findInst $name }]
    set inputs [lmap gate $gates { $gate findITerm CLK }]
    set nets [lmap input $inputs { $input getNet }]
    if {[lindex $nets 0] eq [lindex $nets 1]} continue
    lassign [[lindex $inputs 0] getAvgXY] found x0 y0
    lassign [[lindex $inputs 1] getAvgXY] found x1 y1
    if {(abs($x0 - $x1) + abs($y0 - $y1)) / double($dbu) > 40.0} continue
    set clock [dict get $trunk_nets [[lindex $nets 0] getName]]
    set branches [lmap gate $gates { branch_registers $gate }]
    set starts [lmap pins $branches { branch_arrival $pins $clock }]
    set before [pair_miss $branches $clock [dict get $means $clock] $starts]
    set best ""
    foreach mover {0 1} {
        set input [lindex $inputs $mover]
        $input disconnect
        $input connect [lindex $nets [expr {1 - $mover}]]
        estimate_parasitics -placement
        set miss [pair_miss $branches $clock [dict get $means $clock] $starts]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $mover] }
        $input disconnect
        $input connect [lindex $nets $mover]
    }
    lassign $best miss mover
    set result "left apart"
    if {$miss <= max($before, 8.0)} {
        set input [lindex $inputs $mover]
        $input disconnect
        $input connect [lindex $nets [expr {1 - $mover}]]
        lappend locked {*}$pair
        incr shared
        set result [format "%s moved, branches within %.1f ps of the mean" [lindex $pair $mover] $miss]
    }
    estimate_parasitics -placement
    puts [format "gate pair: %s to %s, %d short paths, %s" {*}$pair $count $result]
}
puts "clock_tree_done: $shared pairs of clock gates put on one net"

# The port budgets count from the registers' mean clock arrival, which is known only now that the
# tree is built and its branches are set: the constraints are read again before timing is
# repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $::env(REPORTS_DIR)/4_clock_tree.txt

# timing repair
source $::env(FLOW_SETTINGS)/timing_summary.tcl
hold_endpoints $::env(REPORTS_DIR)/4_hold_before_repair.txt
repair_timing_helper
detailed_placement
estimate_parasitics -placement
timing_summary $::env(REPORTS_DIR)/4_timing.txt
write_def $::env(RESULTS_DIR)/4_cts.def
