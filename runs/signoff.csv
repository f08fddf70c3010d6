name,figure,value
batten_mrc,bench_adapt_loop_cycles,15
batten_mrc,bench_idle_end_ns,10148
batten_mrc,bench_idle_start_ns,148
batten_mrc,bench_sector_cycles,37658
batten_mrc,bench_sector_end_ns,37942
batten_mrc,bench_sector_start_ns,283
batten_mrc,bench_stream_cycles,36856
batten_mrc,cell_area_um2,7970.64
batten_mrc,core_area_um2,22690.7
batten_mrc,die_area_um2,26886
batten_mrc,excepted_endpoints,316
batten_mrc,exceptions,18
batten_mrc,hold_slack_ns,0.006625
batten_mrc,max_delays_ns,3
batten_mrc,period_ns,1
batten_mrc,power_mw,34.7942
batten_mrc,setup_slack_ns,0.032093
batten_mrc,synth_cells,49930
batten_mrc,timed_endpoints,36104
batten_mrc,wire_length_um,382421
