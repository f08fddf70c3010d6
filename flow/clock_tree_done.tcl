# SRAM clock pins back on their gates
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $net_name]
}

# The port budgets count from the registers' mean clock arrival, which exists only now that the
# tree is built: the constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source scripts/clock_report.tcl

# SRAM clocks ahead of the registers
# An SRAM needs 50 ps of hold on every input. Behind a gate balanced as a register its clock came
# 170 ps after the registers at the slow corner, which cost about 4,500 hold buffers. Each SRAM
# gate is made stronger, for a sharp edge on the 25 fF clock pin, and its clock input is moved to
# the trunk net of the register tree that brings the SRAM clock about 60 ps before the registers'
# mean. The SRAMs' own inputs then keep setup slack, and their outputs gain it.
set sram_lead 60.0
set trunk {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        lappend trunk [list [$inst getName]/Y [$output getNet] {*}[lrange [$output getAvgXY] 1 2]]
        lappend nets [$output getNet]
    }
}
set sram_gates {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set gate [[[$block findNet $net_name] getFirstOutput] getInst]
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    lappend sram_gates [list $gate $inst_name/$pin_name]
}
estimate_parasitics -placement
set mean [register_mean_arrival core_clk slow]
set arrivals {}
foreach entry $trunk { dict set arrivals [lindex $entry 0] [clock_pin_arrival [get_pins [lindex $entry 0]] slow core_clk] }
set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_gates {
    lassign $entry gate sram_pin
    set gate_pin [$gate findITerm CLK]
    set gate_delay [expr {[clock_pin_arrival [get_pins $sram_pin] slow core_clk] - [clock_pin_arrival [get_pins [$gate getName]/CLK] slow core_clk]}]
    set wanted [expr {$mean - $sram_lead - $gate_delay}]
    lassign [$gate_pin getAvgXY] found gate_x gate_y
    # the nearest trunk net whose arrival is within 15 ps of the wanted one, else the closest in time
    set best ""
    foreach candidate $trunk {
        lassign $candidate driver net x y
        set miss [expr {abs([dict get $arrivals $driver] - $wanted)}]
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        set cost [expr {($miss > 15.0 ? $miss * 10.0 : 0.0) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $driver $net $distance] }
    }
    lassign $best cost driver net distance
    $gate_pin disconnect
    $gate_pin connect $net
    puts [format "sram clock: %s on %s, wanted %.1f ps, trunk %.1f ps, %.1f um away" \
        [$gate getName] $driver $wanted [dict get $arrivals $driver] $distance]
}
# pass-through input stage at the mean
# pt_in has a hold budget of 0 ps from the fabric registers' mean arrival. The west stage stands
# at the far end of the fabric tree, one level deeper than the rest, and was clocked about 20 ps
# after the mean at FF. Each leaf buffer that drives west-stage flops alone is moved one level up
# the tree, which brings that stage to the mean.
set raised 0
foreach leaf [$block getInsts] {
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set output [$leaf findITerm Y]
    set input [$leaf findITerm A]
    if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    set sinks 0
    set others 0
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {[string match {u_pass_through/west_stage*} [[$iterm getInst] getName]]} { incr sinks } else { incr others }
    }
    if {$sinks == 0 || $others > 0} continue
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set parent [$driver getInst]
    if {![string match BUF* [[$parent getMaster] getName]]} continue
    set upper [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $upper
    incr raised
}
puts "clock_tree_done: $raised leaf buffers of the pass-through's west stage moved one level up"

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
