# scan chains by clock branch, spare cells, then supplies for the new port buffers
source $::env(FLOW_SETTINGS)/scan_stitch.tcl
source $::env(FLOW_SETTINGS)/spares.tcl
global_connect
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
