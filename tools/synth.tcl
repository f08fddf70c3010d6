# SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS, KIT_SLOW_LIBS, KIT_LEFS and
# PLATFORM_DIR come from tools/flow.mk.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner: LVT first, SLVT next, the SRAM last
read_liberty {*}$::env(KIT_SLOW_LIBS)
foreach lef $::env(KIT_LEFS) { read_lef $lef }
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# DFFHQx4 has no scan twin: the layout swaps every flop for an SDFH, which has only QN
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* SDF*}
set_tie_cells -per_port

# SLVT is taken only where a path needs it, to hold its share of the cells under a quarter. The
# price is a setting of each block (SYNTH_LEAK_PRICE, 0.3 unless a block sets its own).
set leak_price [expr {[info exists ::env(SYNTH_LEAK_PRICE)] ? $::env(SYNTH_LEAK_PRICE) : 0.3}]
set_layout_estimate -figures [list leak_price $leak_price]

# design
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)
set_reset_inputs {core_rst_n fabric_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_keep_hierarchy -all -across
# The functional constraints leave their layout-only bounds out where ::sdc_for_synthesis is set.
set ::sdc_for_synthesis 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
