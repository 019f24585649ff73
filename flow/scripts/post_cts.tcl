# Repair after the clock tree

# Count port budgets from the built tree, then repair against them
set ::clock_tree_built 1
source $::env(FLOW_SDC)

repair_timing_helper
detailed_placement
