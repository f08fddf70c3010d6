name,figure,value
batten_mrc,bench_adapt_loop_cycles,15
batten_mrc,bench_idle_end_ns,11268
batten_mrc,bench_idle_start_ns,158
batten_mrc,bench_sector_cycles,37655
batten_mrc,bench_sector_end_ns,42144
batten_mrc,bench_sector_start_ns,308
batten_mrc,bench_stream_cycles,36856
batten_mrc,cell_area_um2,7827.32
batten_mrc,core_area_um2,22690.7
batten_mrc,die_area_um2,26886
batten_mrc,excepted_endpoints,316
batten_mrc,exceptions,18
batten_mrc,hold_slack_ns,0.007306
batten_mrc,max_delays_ns,3.111
batten_mrc,period_ns,1.111
batten_mrc,power_mw,32.534
batten_mrc,setup_slack_ns,0.046404
batten_mrc,synth_cells,48518
batten_mrc,timed_endpoints,35956
batten_mrc,wire_length_um,374184
batten_mrc_eco,bench_adapt_loop_cycles,15
batten_mrc_eco,bench_idle_end_ns,11268
batten_mrc_eco,bench_idle_start_ns,158
batten_mrc_eco,bench_sector_cycles,37655
batten_mrc_eco,bench_sector_end_ns,42144
batten_mrc_eco,bench_sector_start_ns,308
batten_mrc_eco,bench_stream_cycles,36856
batten_mrc_eco,cell_area_um2,7827.32
batten_mrc_eco,core_area_um2,22690.7
batten_mrc_eco,die_area_um2,26886
batten_mrc_eco,excepted_endpoints,316
batten_mrc_eco,exceptions,18
batten_mrc_eco,hold_slack_ns,0.007306
batten_mrc_eco,max_delays_ns,3.111
batten_mrc_eco,period_ns,1.111
batten_mrc_eco,power_mw,32.5342
batten_mrc_eco,setup_slack_ns,0.046404
batten_mrc_eco,synth_cells,48152
batten_mrc_eco,timed_endpoints,35960
batten_mrc_eco,wire_length_um,374330
