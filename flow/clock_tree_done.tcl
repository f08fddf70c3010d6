# The port budgets count from the registers' mean clock arrival, which exists only now that the
# tree is built: the constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
repair_timing_helper
detailed_placement
