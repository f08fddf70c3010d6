# scan chains by clock branch, spare cells, then supplies for the new port buffers
source $::env(FLOW_SETTINGS)/scan_stitch.tcl
source $::env(FLOW_SETTINGS)/spares.tcl

# delay cells at the data inputs
# Every data input has a hold budget of 0 ps from its registers' mean clock arrival, and the 5%
# derates take about 10% of the clock insertion off the path on top of the hold time and the
# 8 ps of uncertainty. A bit that goes from its port buffer straight into a register cannot carry
# that, so these port buffers are delay cells, sized by the setup budget of their ports: HB4 on
# the pass-through bus and the register port (1,000 and 1,100 ps of the 2,000 ps fabric period
# are outside), HB3 on the sample input (500 ps of the 1,000 ps core period). s_axis_tvalid keeps
# its buffer, since it steers the input's control.
set block [ord::get_db_block]
set delay_cells {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match {pt_in*} $name] || [string match {cfg_*} $name]} {
        set cell HB4xp67_ASAP7_75t_L
    } elseif {[string match {s_axis_tdata*} $name] || [string match {s_axis_tuser*} $name] || $name eq "s_axis_tlast"} {
        set cell HB3xp67_ASAP7_75t_L
    } else {
        continue
    }
    if {[$term getIoType] ne "INPUT"} continue
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {HB*} [[$inst getMaster] getName]]} continue
        $inst swapMaster [[ord::get_db] findMaster $cell]
        dict incr delay_cells $cell
    }
}
puts "global_place_done: port buffers made delay cells: $delay_cells"
global_connect
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
