# Metal-only ECO, first step: the spare cells are connected as flow/eco/err_addr.tcl maps them,
# and the wires of every net whose pins changed are taken off for the router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(ECO_DIR)/err_addr.tcl
source $::env(ECO_DIR)/timing.tcl
set block [ord::get_db_block]

# nets and their pins before the change, for the report
set changed {}
foreach {cell pin net_name} $eco_connections {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "eco: no cell $cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: cell $cell has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} { dict set changed [$old getName] 1 }
    dict set changed $net_name 1
}
set old_nets [lmap name [dict keys $changed] { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]

# timing of the old nets before the change, with wires estimated from placement
estimate_parasitics -placement
set before [eco_net_slacks $old_nets]

# connections
set cells_used {}
foreach {cell pin net_name} $eco_connections {
    set inst [$block findInst $cell]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set cells_used $cell [[$inst getMaster] getName]
}

# every changed net has one driver and a load, or is a tie net left with fewer spares
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers != 1 || $loads < 1} { error "eco: net $name has $drivers drivers and $loads loads" }
}

# wires of the changed nets are taken off; the router draws them again
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# timing of the changed nets after the change, with wires estimated from placement
estimate_parasitics -placement
set after [eco_net_slacks [dict keys $changed]]
eco_write_slacks $::env(RESULTS_DIR)/eco_estimate.txt $before $after

set out [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $out $name }
close $out
set out [open $::env(RESULTS_DIR)/eco_spares.txt w]
dict for {cell master} $cells_used { puts $out "$cell $master" }
close $out

# scan chains: a spare flop joins the chain after the flop that drives its scan input
set in [open $::env(RESULTS_DIR)/6_0_scan_chains.txt]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
dict for {cell master} $cells_used {
    set inst [$block findInst $cell]
    if {![string match spare_* $cell] || [$inst findITerm SI] eq "NULL"} continue
    set previous ""
    foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set previous [[$iterm getInst] getName] }
    }
    set at [lsearch -exact $lines "  $previous"]
    if {$at < 0} { error "eco: $previous, ahead of $cell, is in no scan chain" }
    set lines [linsert $lines [expr {$at + 1}] "  $cell"]
    for {set header $at} {![string match "chain *" [lindex $lines $header]]} {incr header -1} {}
    lassign [lindex $lines $header] word number clock length
    lset lines $header "chain $number $clock [expr {$length + 1}]"
}
set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $out [join $lines "\n"]
close $out

write_db $::env(RESULTS_DIR)/6_0_connected.odb
write_def $::env(RESULTS_DIR)/6_0_connected.def
puts "eco connect: [dict size $cells_used] cells reconnected, [dict size $changed] nets to route"
