# Metal-only ECO, second step, in a session of its own from the connected DEF: every net that
# the change leaves alone becomes special, with its wires as special shapes, so that the router
# sees them as fixed and routes only the changed nets, on the layers the change may use.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/6_0_connected.def
set block [ord::get_db_block]

set changed {}
set in [open $::env(RESULTS_DIR)/eco_nets.txt]
foreach name [split [string trim [read $in]] "\n"] { dict set changed $name 1 }
close $in

# held nets
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco route: $held nets held as special, [dict size $changed] nets to route"

# changed nets only, on the layers the change may use
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -allow_congestion -verbose
set_thread_count $::env(NUM_CORES)
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -verbose 1
write_def $::env(RESULTS_DIR)/6_0_eco_routed.def
