# Timing repair once the clock tree is built

# Port budgets count from the real clock arrival, so the SDC is read again
# with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
global_connect
