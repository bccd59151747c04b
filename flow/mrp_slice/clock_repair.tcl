# After the clock tree: branches balanced, SRAM clocks, chains restitched, repair

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]

# Port budgets count from the registers' mean clock arrival, which the
# SDC finds only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
