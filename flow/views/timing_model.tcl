# VIEWS_DB, VIEWS_SPEF, VIEWS_SDC, VIEWS_LIBERTY, VIEWS_CORNER, VIEWS_OUT and VIEWS_ARRIVAL come
# from the environment.
# Only one corner's libraries are read, because with several loaded every model takes the slow
# corner's clock-to-output delays. A library named for another corner stops the run.
set corner [string toupper $::env(VIEWS_CORNER)]
foreach library $::env(VIEWS_LIBERTY) {
    set name [file tail $library]
    if {[regexp {_(SS|TT|FF)_} $name -> tag] && $tag ne $corner} {
        error "timing_model: $name is a library of the $tag corner, not of $corner"
    }
    read_liberty $library
}
if {[llength [get_libs *]] != [llength $::env(VIEWS_LIBERTY)]} {
    error "timing_model: [llength [get_libs *]] libraries loaded, [llength $::env(VIEWS_LIBERTY)] given"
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

# mean clock arrival, which the port budgets count from
set file [open $::env(VIEWS_ARRIVAL) w]
foreach clock [all_clocks] {
    set arrival [mean_clock_arrival [get_name $clock]]
    puts $file [format "%s %.1f" [get_name $clock] $arrival]
    puts [format "mean clock arrival: %s %.1f ps" [get_name $clock] $arrival]
}
close $file

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name ${top}_$::env(VIEWS_CORNER) -cell_name $top $::env(VIEWS_OUT)
