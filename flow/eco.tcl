# ECO on the routed layout: slew, setup and hold repaired on the parasitics that sign-off
# extracted, with only the new and resized cells placed and routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
source $::env(FLOW_SETTINGS)/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/6_0_timing_before.txt
hold_endpoints $::env(REPORTS_DIR)/6_0_hold_before.txt

# repair
set block [ord::get_db_block]
remove_fillers
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Cells that kept their master are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added,\
    [expr {[dict size $masters] - [llength $locked]}] changed or fixed"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

# routing, fill and supplies
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
estimate_parasitics -global_routing
timing_summary $::env(REPORTS_DIR)/6_0_timing_after.txt
write_def $::env(RESULTS_DIR)/6_0_eco.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
