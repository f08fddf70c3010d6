name,figure,value
batten_mrc,bench_adapt_loop_cycles,15
batten_mrc,bench_idle_end_ns,10148
batten_mrc,bench_idle_start_ns,148
batten_mrc,bench_sector_cycles,37658
batten_mrc,bench_sector_end_ns,37942
batten_mrc,bench_sector_start_ns,283
batten_mrc,bench_stream_cycles,36856
batten_mrc,cell_area_um2,7945.98
batten_mrc,core_area_um2,22690.7
batten_mrc,die_area_um2,26886
batten_mrc,excepted_endpoints,319
batten_mrc,exceptions,21
batten_mrc,hold_slack_ns,0.00743
batten_mrc,max_delays_ns,3.4
batten_mrc,period_ns,1
batten_mrc,power_mw,34.7918
batten_mrc,setup_slack_ns,0.037771
batten_mrc,synth_cells,49930
batten_mrc,timed_endpoints,36104
batten_mrc,wire_length_um,381912
batten_mrc_r5,bench_adapt_loop_cycles,15
batten_mrc_r5,bench_idle_end_ns,10148
batten_mrc_r5,bench_idle_start_ns,148
batten_mrc_r5,bench_sector_cycles,37802
batten_mrc_r5,bench_sector_end_ns,38086
batten_mrc_r5,bench_sector_start_ns,283
batten_mrc_r5,bench_stream_cycles,36856
batten_mrc_r5,cell_area_um2,9173.39
batten_mrc_r5,core_area_um2,28349.2
batten_mrc_r5,die_area_um2,33002.5
batten_mrc_r5,excepted_endpoints,319
batten_mrc_r5,exceptions,21
batten_mrc_r5,hold_slack_ns,0.003334
batten_mrc_r5,max_delays_ns,3.4
batten_mrc_r5,period_ns,1
batten_mrc_r5,power_mw,44.9009
batten_mrc_r5,setup_slack_ns,0.04234
batten_mrc_r5,synth_cells,56826
batten_mrc_r5,timed_endpoints,41728
batten_mrc_r5,wire_length_um,450539
