source $::env(FLOW_SETTINGS)/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/3_5_timing.txt
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
