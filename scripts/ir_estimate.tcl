# Static drop of both rails on a placed database, before routing: cell power at the typical corner
# with the timer's default activity, every SRAM at the specification's 2.0 mW, fed over the top
# straps. IR_DB, IR_LIBS (typical Liberty, SRAM last) and IR_SDC come from the environment.
foreach name {IR_DB IR_LIBS IR_SDC} {
    if {![info exists ::env($name)]} { puts "ir_estimate: FAIL $name is not set"; exit 1 }
}
foreach lib $::env(IR_LIBS) { read_liberty $lib }
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set_pdnsim_inst_power -inst [$inst getName] -power 0.002
    incr srams
}
puts "ir_estimate: $srams SRAMs at 2.0 mW each"
report_power
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS
}
