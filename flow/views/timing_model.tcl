# VIEWS_DB, VIEWS_SPEF, VIEWS_SDC, VIEWS_LIBERTY, VIEWS_CORNER and VIEWS_OUT come from the environment.
# Only one corner's libraries are read, because with several loaded every model takes the slow
# corner's clock-to-output delays.
foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]
read_spef $::env(VIEWS_SPEF)

# port budgets count from the registers' mean clock arrival, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
# The model holds the clock tree's insertion delay, and the placing level adds its own source latency.
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name ${top}_$::env(VIEWS_CORNER) -cell_name $top $::env(VIEWS_OUT)
