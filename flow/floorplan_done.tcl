# floorplan with macros, fences, pins, taps and grid
write_def $::env(RESULTS_DIR)/2_floorplan.def
