source [file join [file dirname [info script]] read_netlist.tcl]

set workload [need_env WORKLOAD]
set pass_through u_pass_through
if {[info exists ::env(PASS_THROUGH)]} {
    set pass_through $::env(PASS_THROUGH)
}
set vcd [need_env VCD]
set power_report [need_env POWER_REPORT]
foreach file [list $vcd $power_report] {
    if {![file readable $file]} {
        error "no file at $file"
    }
}
set scratch [file rootname $vcd].breakdown
set scene [sta::cmd_scene]
set tolerance 0.005

proc report_lines {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# internal, switching and leakage power of each cell, keyed by its full name
proc cell_power {cells file} {
    report_power -digits 9 -instances $cells > $file
    set rows [dict create]
    foreach line [report_lines $file] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
            && [string is double -strict $total]} {
            dict set rows [string map {\\ {}} $name] [list $internal $switching $leakage]
        }
    }
    if {[dict size $rows] != [llength $cells]} {
        error "the power report $file has [dict size $rows] rows for [llength $cells] cells"
    }
    return $rows
}

proc add {name watts} {
    global item_w
    if {![info exists item_w($name)]} {
        set item_w($name) 0.0
    }
    set item_w($name) [expr {$item_w($name) + $watts}]
}

# cell total of the power report, the reference for the sum
set measured_cell_mw ""
foreach line [report_lines $power_report] {
    if {[regexp "^POWER $workload cell_mw (\\S+)$" $line -> value]} {
        set measured_cell_mw $value
    }
}
if {![string is double -strict $measured_cell_mw] || $measured_cell_mw <= 0.0} {
    error "no cell_mw for $workload in $power_report"
}

read_sdc [need_env SDC]
check_core_period
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
        error "no parasitics at $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    puts "breakdown: parasitics from $::env(SPEF)"
}
read_vcd -scope [need_env VCD_SCOPE] $vcd

report_activity_annotation > $scratch.annotation
set annotated 0
set unannotated 0
foreach line [report_lines $scratch.annotation] {
    if {[regexp {^\s*vcd\s+(\d+)} $line -> number]} {
        set annotated $number
    } elseif {[regexp {^\s*unannotated\s+(\d+)} $line -> number]} {
        set unannotated $number
    }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0 || $annotated < 0.95 * $pins} {
    error "only $annotated of $pins pins have activity from $vcd"
}

# cell total as the power script takes it
report_power -digits 9 > $scratch.power
foreach line [report_lines $scratch.power] {
    if {[regexp {^(Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        set group_w($group) $total
    }
}
foreach group {Macro Total} {
    if {![info exists group_w($group)] || ![string is double -strict $group_w($group)]} {
        error "no $group line in the power report $scratch.power"
    }
}

# cell kinds
set macros [dict create]
set cells {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical==0" *] {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict set macros [get_full_name $cell] 1
    } else {
        lappend cells $cell
    }
}
if {[dict size $macros] == 0} {
    error "no SRAM found in the netlist"
}
set pass_cells [dict create]
foreach cell [get_cells $pass_through/*] {
    dict set pass_cells [get_full_name $cell] 1
}
if {[dict size $pass_cells] == 0} {
    error "no cell found in $pass_through"
}
# spare cells are tied off and only leak
set gates [dict create]
foreach cell [get_cells -hierarchical -filter "is_clock_gate==1" *] {
    if {[string match spare_* [get_full_name $cell]]} continue
    dict set gates [get_full_name $cell] 1
}
set flops [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    set name [get_full_name $cell]
    if {[string match spare_* $name]} continue
    if {![dict exists $macros $name] && ![dict exists $gates $name]} {
        dict set flops $name $cell
    }
}
if {[dict size $gates] == 0 || [dict size $flops] == 0} {
    error "found [dict size $gates] clock gates and [dict size $flops] flops"
}

# cells that the layout added, with the stage and step that made each
# The list comes from the layout's stage DEFs and logs (scripts/repair_cells.py); a synthesized
# netlist has an empty one.
set repair_list [need_env REPAIR_CELLS]
if {![file readable $repair_list]} {
    error "no list of the layout's cells at $repair_list"
}
set added [dict create]
foreach line [report_lines $repair_list] {
    if {[regexp {^(\S+) (\S+) (\S+) (\w+) ([\w+]+)$} $line -> cell master stage step reason]} {
        dict set added $cell [list $stage $step $reason]
    } elseif {[string trim $line] ne ""} {
        error "unparsed line in $repair_list: $line"
    }
}
set leaf_names [dict create]
foreach cell $cells {
    dict set leaf_names [get_full_name $cell] 1
}
dict for {name entry} $added {
    if {![dict exists $leaf_names $name]} {
        error "$repair_list names $name, which the netlist does not hold"
    }
}

set rows [cell_power $cells $scratch.cells]
set pass_w 0.0
dict for {name cell} $pass_cells {
    lassign [dict get $rows $name] internal switching leakage
    set pass_w [expr {$pass_w + $internal + $switching + $leakage}]
}
set cell_w [expr {$group_w(Total) - $group_w(Macro) - $pass_w}]

# clock network, from each clock source through buffers, inverters and gates
set clock_nets {}
set clock_cells [dict create]
set parent [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        if {[llength $net] != 1} {
            error "no net at the source [get_full_name $source] of clock [get_name $clock]"
        }
        lappend queue [list $net ""]
    }
}
set seen [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net driver
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    set loads [dict create buffer 0.0 gate 0.0 flop 0.0 pass_flop 0.0 sram 0.0 other 0.0]
    foreach pin [get_pins -of_objects $net] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
        set cell [$pin instance]
        set name [get_full_name $cell]
        set capacitance [[$pin liberty_port] capacitance $scene max]
        set library_cell [get_property $cell liberty_cell]
        if {[dict exists $gates $name]} {
            set kind gate
        } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            set kind buffer
        } elseif {[dict exists $flops $name] && [get_property $pin is_register_clock]} {
            set kind [expr {[dict exists $pass_cells $name] ? "pass_flop" : "flop"}]
        } elseif {[dict exists $macros $name]} {
            set kind sram
        } else {
            set kind other
        }
        dict set loads $kind [expr {[dict get $loads $kind] + $capacitance}]
        if {$kind in {gate buffer}} {
            dict set clock_cells $name $kind
            dict set parent $name $driver
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                set output_net [get_nets -quiet -of_objects $output]
                if {[llength $output_net] == 1} {
                    lappend queue [list $output_net $name]
                }
            }
        }
    }
    lappend clock_nets [list $net_name $driver $loads [$net wire_capacitance $scene max] \
                            [$net capacitance $scene max]]
}
puts "breakdown: [llength $clock_nets] clock nets, [dict size $clock_cells] clock cells"

# clock-net switching, shared by capacitance
foreach kind {buffer gate flop pass_flop sram other wire} {
    set clock_ff($kind) 0.0
    set clock_share_w($kind) 0.0
}
set unloaded 0
foreach entry $clock_nets {
    lassign $entry net_name driver loads wire total
    set clock_ff(wire) [expr {$clock_ff(wire) + 1e15 * $wire}]
    dict for {kind capacitance} $loads {
        set clock_ff($kind) [expr {$clock_ff($kind) + 1e15 * $capacitance}]
    }
    if {$driver eq ""} continue
    set switching [lindex [dict get $rows $driver] 1]
    if {$total <= 0.0} {
        if {$switching > 0.0} {
            error "clock net $net_name switches without capacitance"
        }
        incr unloaded
        continue
    }
    set sinks 0.0
    foreach kind {gate flop pass_flop sram other} {
        set share [expr {$switching * [dict get $loads $kind] / $total}]
        set clock_share_w($kind) [expr {$clock_share_w($kind) + $share}]
        set sinks [expr {$sinks + $share}]
    }
    set clock_share_w(buffer) [expr {$clock_share_w(buffer) + $switching - $sinks}]
}

# unit of a synthesized cell, empty for a name that synthesis does not give
# The derivative's top holds the block as u_core, which is not a unit.
proc unit {name} {
    regsub {^u_core/} $name {} name
    if {[regexp {^([^/]+)/} $name -> top]} {
        return [regsub -all {\[[0-9]+\]} $top {}]
    }
    if {[regexp {^_[0-9]+_$} $name]} {
        return top
    }
    return ""
}

# units by their part in the data flow
proc unit_group {unit} {
    switch -- $unit {
        u_viterbi { return detector }
        u_combiner { return combiner }
        u_pass { return per_read }
        default { return other }
    }
}

# items
set leakage_w 0.0
set flop_internal_w 0.0
set counts [dict create]
set unit_w [dict create]
set unit_cells [dict create]
set repair_w [dict create]
set repair_cells [dict create]
foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $pass_cells $name]} continue
    lassign [dict get $rows $name] internal switching leakage
    set leakage_w [expr {$leakage_w + $leakage}]
    set step ""
    if {[dict exists $added $name]} {
        lassign [dict get $added $name] stage step reason
    }
    if {[string match spare_* $name]} {
        set item spare_cells
        add spare_cells [expr {$internal + $switching}]
    } elseif {[dict exists $clock_cells $name]} {
        if {[dict get $clock_cells $name] eq "gate"} {
            set item clock_gates
            add clock_gates $internal
        } else {
            set item clock_buffers
            add clock_buffers $internal
        }
    } elseif {[dict exists $flops $name]} {
        set item flop_data
        add flop_data $switching
        set flop_internal_w [expr {$flop_internal_w + $internal}]
    } elseif {[dict exists $gates $name]} {
        error "clock gate $name is not in the clock network"
    } elseif {$step eq "clock_tree"} {
        error "clock buffer $name is not in the clock network"
    } elseif {$step in {hold ports repair}} {
        set item [expr {$step eq "hold" ? "hold_buffers" : "repair_buffers"}]
        add $item [expr {$internal + $switching}]
        set key "$stage $reason"
        dict set repair_w $key [expr {([dict exists $repair_w $key] ? [dict get $repair_w $key] : 0.0) + $internal + $switching}]
        dict incr repair_cells $key
        lappend repaired($key) $cell
    } else {
        # rebuilt logic of the setup repair counts with the unit whose function it carries
        set unit_name [unit $name]
        if {$unit_name eq "" && $step eq "setup_logic"} {
            set unit_name top
        }
        if {$unit_name eq ""} {
            error "cell $name has no unit in its name, and the layout's list does not hold it"
        }
        set item logic_[unit_group $unit_name]
        add $item [expr {$internal + $switching}]
        dict set unit_w $unit_name [expr {([dict exists $unit_w $unit_name] ? [dict get $unit_w $unit_name] : 0.0) \
                                          + $internal + $switching}]
        dict incr unit_cells $unit_name
    }
    dict incr counts $item
}

# the net that each repair was put on: upstream through the cells of the repairs to the first
# other driver, or the port of a port buffer
proc is_repair {cell} {
    global added
    set name [get_full_name $cell]
    return [expr {[dict exists $added $name] && [lindex [dict get $added $name] 1] in {hold ports repair}}]
}
proc root_net {cell} {
    global added
    if {[lindex [dict get $added [get_full_name $cell]] 1] eq "ports"} {
        foreach pin [get_pins -of_objects $cell] {
            set ports [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]
            if {[llength $ports] == 1} {
                return [string map {\\ {}} [get_full_name $ports]]
            }
        }
    }
    set seen [dict create]
    while 1 {
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        if {[llength $inputs] != 1} {
            error "repair cell [get_full_name $cell] has [llength $inputs] inputs"
        }
        set net [get_nets -quiet -of_objects [lindex $inputs 0]]
        if {[llength $net] != 1} {
            error "the input of repair cell [get_full_name $cell] is on no net"
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} {
            return [string map {\\ {}} [get_full_name $net]]
        }
        set driver [[lindex $drivers 0] instance]
        if {![is_repair $driver] || [dict exists $seen [get_full_name $driver]]} {
            return [string map {\\ {}} [get_full_name $net]]
        }
        dict set seen [get_full_name $driver] 1
        set cell $driver
    }
}
# loads of a repair cell's output that are not cells of the repairs
proc own_loads {cell} {
    set count 0
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $output]
        if {[llength $net] != 1} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {![is_repair [$load instance]]} {
                incr count
            }
        }
        incr count [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    return $count
}
set net_lines {}
foreach key [lsort [array names repaired]] {
    set net_w [dict create]
    set net_cells [dict create]
    set net_loads [dict create]
    foreach cell $repaired($key) {
        set net [root_net $cell]
        lassign [dict get $rows [get_full_name $cell]] internal switching leakage
        dict set net_w $net [expr {([dict exists $net_w $net] ? [dict get $net_w $net] : 0.0) + $internal + $switching}]
        dict incr net_cells $net
        dict incr net_loads $net [own_loads $cell]
    }
    set ranked [lsort -stride 2 -index 1 -real -decreasing $net_w]
    lappend net_lines [list $key [dict size $net_w] [lrange $ranked 0 9] $net_cells $net_loads]
}
add clock_buffers [expr {$clock_share_w(buffer) + $clock_share_w(sram) + $clock_share_w(other)}]
add clock_gates $clock_share_w(gate)
add flop_clock_pins [expr {$clock_share_w(flop) + $clock_share_w(pass_flop)}]

# flop internal power of the clock edges alone
# The data pins and outputs lose their transitions but keep their duty, which the conditions of
# the clock pin's power tables read.
set own_flops {}
set quiet [dict create]
dict for {name cell} $flops {
    if {[dict exists $pass_cells $name]} continue
    lappend own_flops $cell
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ni {input output} || [get_property $pin is_register_clock]} continue
        lassign [get_property $pin activity] density duty origin
        if {![string is double -strict $duty]} {
            error "no activity at [get_full_name $pin]"
        }
        dict lappend quiet $duty $pin
    }
}
dict for {duty pins} $quiet {
    set_power_activity -pins $pins -density 0 -duty $duty
}
set clock_rows [cell_power $own_flops $scratch.flops]
set flop_clock_w 0.0
foreach cell $own_flops {
    set name [get_full_name $cell]
    set flop_clock_w [expr {$flop_clock_w + [lindex [dict get $clock_rows $name] 0]}]
}
if {$flop_clock_w >= $flop_internal_w} {
    error "quieting the flop data pins left their internal power at [expr {1000.0 * $flop_clock_w}] mW"
}
add flop_clock_pins $flop_clock_w
dict set counts flop_clock_pins [llength $own_flops]
add flop_data [expr {$flop_internal_w - $flop_clock_w}]
set item_w(leakage) $leakage_w
dict set counts leakage [expr {[llength $cells] - [dict size $pass_cells]}]

# clock buffers above and below the gates
set feeds_gate [dict create]
set gate_buffers [dict create]
dict for {name kind} $clock_cells {
    if {$kind ne "gate"} continue
    dict set gate_buffers $name 0
    for {set upstream [dict get $parent $name]} {$upstream ne ""} {set upstream [dict get $parent $upstream]} {
        dict set feeds_gate $upstream 1
    }
}
set sizes [dict create]
set above 0
set below 0
set ungated 0
dict for {name kind} $clock_cells {
    if {$kind ne "buffer"} continue
    dict incr sizes [get_property [get_cells $name] ref_name]
    set gate ""
    for {set upstream [dict get $parent $name]} {$upstream ne ""} {set upstream [dict get $parent $upstream]} {
        if {[dict get $clock_cells $upstream] eq "gate"} {
            set gate $upstream
            break
        }
    }
    if {$gate ne ""} {
        incr below
        dict incr gate_buffers $gate
    } elseif {[dict exists $feeds_gate $name]} {
        incr above
    } else {
        incr ungated
    }
}
set branches [dict create]
dict for {gate count} $gate_buffers {
    dict incr branches $count
    puts "breakdown: gate $gate has $count clock buffers below it"
}

# results
set items_w 0.0
foreach name [array names item_w] {
    set items_w [expr {$items_w + $item_w($name)}]
}
set order {clock_buffers clock_gates flop_clock_pins flop_data logic_detector logic_combiner logic_per_read logic_other
    hold_buffers repair_buffers spare_cells leakage}
foreach name $order {
    if {![info exists item_w($name)]} {
        set item_w($name) 0.0
    }
    puts [format "BREAKDOWN %s %s %.4f" $workload $name [expr {1000.0 * $item_w($name)}]]
}
puts [format "TOTAL %s items_mw %.4f" $workload [expr {1000.0 * $items_w}]]
puts [format "TOTAL %s cell_mw %.4f" $workload $measured_cell_mw]
puts [format "TOTAL %s session_cell_mw %.4f" $workload [expr {1000.0 * $cell_w}]]
puts [format "TOTAL %s pass_through_mw %.4f" $workload [expr {1000.0 * $pass_w}]]

foreach name $order {
    if {[dict exists $counts $name]} {
        puts [format "CELLS %s %s %d" $workload $name [dict get $counts $name]]
    }
}
foreach {name watts} [list clock_net_switching [expr {$clock_share_w(buffer) + $clock_share_w(gate) + $clock_share_w(flop) \
                                                     + $clock_share_w(pass_flop) + $clock_share_w(sram) + $clock_share_w(other)}] \
                          clock_wire_and_buffer_pins $clock_share_w(buffer) clock_gate_pins $clock_share_w(gate) \
                          flop_clock_pins $clock_share_w(flop) pass_through_clock_pins $clock_share_w(pass_flop) \
                          sram_clock_pins $clock_share_w(sram) other_clock_loads $clock_share_w(other) \
                          flop_internal_clock $flop_clock_w flop_internal_data [expr {$flop_internal_w - $flop_clock_w}]] {
    puts [format "DETAIL %s %s_mw %.4f" $workload $name [expr {1000.0 * $watts}]]
}
dict for {size count} [lsort -stride 2 -dictionary $sizes] {
    puts [format "CLOCK %s buffers_%s %d" $workload $size $count]
}
foreach unit [lsort [dict keys $unit_w]] {
    puts [format "UNIT %s %s %d %.4f" $workload $unit [dict get $unit_cells $unit] [expr {1000.0 * [dict get $unit_w $unit]}]]
}
foreach key [lsort [dict keys $repair_w]] {
    puts [format "REPAIR %s %s %d %.4f" $workload $key [dict get $repair_cells $key] [expr {1000.0 * [dict get $repair_w $key]}]]
}
foreach entry $net_lines {
    lassign $entry key net_count ranked net_cells net_loads
    puts [format "NETS %s %s %d" $workload $key $net_count]
    foreach {net watts} $ranked {
        puts [format "NET %s %s %s %d %d %.4f" $workload $key $net [dict get $net_cells $net] [dict get $net_loads $net] \
                  [expr {1000.0 * $watts}]]
    }
}
foreach {name value} [list buffers_above_gates $above buffers_below_gates $below buffers_ungated_only $ungated \
                          gates [dict size $gate_buffers] clock_nets [llength $clock_nets] \
                          clock_nets_without_load $unloaded] {
    puts [format "CLOCK %s %s %d" $workload $name $value]
}
dict for {count gates} [lsort -stride 2 -integer $branches] {
    puts [format "CLOCK %s gates_with_%d_buffers_below %d" $workload $count $gates]
}
foreach {name kind} {buffer_input_ff buffer wire_ff wire flop_clk_ff flop pass_through_clk_ff pass_flop \
                         gate_clk_ff gate sram_clk_ff sram other_load_ff other} {
    puts [format "CLOCK %s %s %.2f" $workload $name $clock_ff($kind)]
}

# the items must give the measured cell total
foreach {name reference} [list "the power report's cell total" $measured_cell_mw \
                              "this session's cell total" [expr {1000.0 * $cell_w}]] {
    set difference [expr {abs(1000.0 * $items_w - $reference) / $reference}]
    if {$difference > $tolerance} {
        error [format "the items add up to %.4f mW, %.2f%% off %s of %.4f mW" \
                   [expr {1000.0 * $items_w}] [expr {100.0 * $difference}] $name $reference]
    }
}
puts [format "breakdown: PASS, the items add up to %.4f mW against %.4f mW measured" \
          [expr {1000.0 * $items_w}] $measured_cell_mw]
