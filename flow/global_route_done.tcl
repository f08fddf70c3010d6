source $::env(FLOW_SETTINGS)/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/5_1_timing.txt
source scripts/clock_report.tcl
clock_report $::env(REPORTS_DIR)/5_1_clock_tree.txt
write_def $::env(RESULTS_DIR)/5_1_grt.def
