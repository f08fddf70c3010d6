# The changed nets' slacks on the ECO layout with sign-off's extraction, beside the estimate that
# connect.tcl made before routing, under the same constraints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(ECO_DIR)/timing.tcl
read_spef -corner slow $::env(ECO_SIGNOFF_SPEF)/SS.spef
read_spef -corner fast $::env(ECO_SIGNOFF_SPEF)/FF.spef

set in [open $::env(RESULTS_DIR)/eco_nets.txt]
set names [split [string trim [read $in]] "\n"]
close $in
set routed [eco_net_slacks $names]

# the estimate, as connect.tcl wrote it
set estimate {}
set in [open $::env(RESULTS_DIR)/eco_estimate.txt]
gets $in
while {[gets $in line] >= 0} {
    lassign $line name setup_was setup hold_was hold
    dict set estimate $name [list $setup $hold]
}
close $in
set ::eco_slack_columns {setup_estimate setup_signoff hold_estimate hold_signoff}
eco_write_slacks $::env(RESULTS_DIR)/eco_signoff_slacks.txt $estimate $routed
