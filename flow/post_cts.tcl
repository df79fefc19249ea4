# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
