# Keta-MRP top after the clock tree: budgets against the built tree, then repair

# The port budgets name a reference register only once the tree exists, so
# the constraints are read again before the timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
