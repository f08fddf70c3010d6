# scan chains by clock branch, spare cells, then supplies for the new port buffers
source $::env(FLOW_SETTINGS)/scan_stitch.tcl
source $::env(FLOW_SETTINGS)/spares.tcl

# pass-through input buffers
# A pass-through bit goes from its port buffer straight into the west stage, with a hold budget
# of 0 ps, so the port buffers of pt_in are delay cells that carry the path's hold time.
set block [ord::get_db_block]
set delay_cells 0
foreach term [$block getBTerms] {
    if {![string match {pt_in*} [$term getName]]} continue
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}} continue
        $inst swapMaster [[ord::get_db] findMaster HB3xp67_ASAP7_75t_L]
        incr delay_cells
    }
}
puts "global_place_done: $delay_cells pt_in port buffers made delay cells"
global_connect
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
