# Share of the block's own flip-flops whose clock pin is driven through a clock gate.
# The pass-through stages are left out. NETLIST names the netlist.
source [file join [file dirname [info script]] read_netlist.tcl]

set limit_pct 90.0
set pass_through u_pass_through
if {[info exists ::env(PASS_THROUGH)]} {
    set pass_through $::env(PASS_THROUGH)
}

# flops of the block and of the pass-through
set own_flops {}
set pass_flops 0
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell is_memory]} {
        continue
    }
    if {[string match "$pass_through/*" [get_full_name $cell]]} {
        incr pass_flops
    } else {
        lappend own_flops $cell
    }
}
if {$pass_flops == 0} {
    error "no flip-flop found in $pass_through, so the pass-through cannot be told apart"
}
if {[llength $own_flops] == 0} {
    error "no flip-flop of the block's own found"
}

# The clock is traced back from the flop through buffers and inverters to the first other driver.
proc clock_driver {pin} {
    global driver_of
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
        return "unconnected"
    }
    set key [get_full_name $net]
    if {[info exists driver_of($key)]} {
        return $driver_of($key)
    }
    # the connected pins reach across the levels of a hierarchical netlist
    set drivers {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} {
            lappend drivers $other
        }
    }
    $pins finish
    if {[llength $drivers] == 0} {
        set result "clock port"
    } elseif {[llength $drivers] > 1} {
        error "clock net $key has [llength $drivers] drivers"
    } else {
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set kind [get_property $cell ref_name]
        if {[string match ICG* $kind]} {
            set result "gate"
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set inputs [get_pins -of_objects $cell -filter "direction==input"]
            if {[llength $inputs] != 1} {
                error "buffer [get_full_name $cell] has [llength $inputs] inputs"
            }
            set result [clock_driver [lindex $inputs 0]]
        } else {
            set result "cell $kind"
        }
    }
    set driver_of($key) $result
    return $result
}

# Spare flops whose clock pin is tied low are left out: the change that puts one to use decides
# whether it is gated, and it is counted from then on.
set gated 0
set spare_flops 0
array set ungated {}
foreach flop $own_flops {
    set clock_pins [get_pins -of_objects $flop -filter "is_register_clock==1"]
    if {[llength $clock_pins] != 1} {
        error "flip-flop [get_full_name $flop] has [llength $clock_pins] clock pins"
    }
    set driver [clock_driver [lindex $clock_pins 0]]
    if {[string match "spare_*" [get_full_name $flop]] && [string match "cell TIE*" $driver]} {
        incr spare_flops
    } elseif {$driver eq "gate"} {
        incr gated
    } else {
        # grouped by the instance above the flop, for the report
        set group "[file dirname [get_full_name $flop]] ($driver)"
        if {![info exists ungated($group)]} {
            set ungated($group) 0
        }
        incr ungated($group)
    }
}

set total [expr {[llength $own_flops] - $spare_flops}]
set share [expr {100.0 * $gated / $total}]
puts [format "own flip-flops %d, behind a clock gate %d, pass-through flip-flops left out %d, spare flip-flops left out %d" \
          $total $gated $pass_flops $spare_flops]
if {[array size ungated] > 0} {
    puts "flip-flops without a gate:"
    foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing [array get ungated]] {
        puts [format "  %6d  %s" $count $group]
    }
}
puts [format "FIGURE gated_flop_pct %.1f" $share]
if {$share < $limit_pct} {
    puts [format "gated_share: FAIL, %.1f%% of the own flip-flops are gated, below %.0f%%" $share $limit_pct]
    exit 1
}
puts [format "gated_share: PASS, %.1f%% of the own flip-flops are gated (at least %.0f%%)" $share $limit_pct]
