# Keta-MRP top after the clock tree: chains by leaf net, budgets against the built tree, then repair

source [file join [file dirname [info script]] scan_restitch.tcl]

# The port budgets name a reference register only once the tree exists, so
# the constraints are read again before the timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Clock gates stay as the tree built them. The repair cloned strip merge
# winner gates, and each clone drove part of the gate's flops from off the
# tree, with its enable and test enable at up to 1.5 ns of slew (top-route-9,
# top-route-10).
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
set_dont_touch $clock_gates
if {$::env(TOP_SETUP_REPAIR)} {
  repair_timing_helper -setup
}
repair_timing_helper -hold
unset_dont_touch $clock_gates
source [file join [file dirname [info script]] legalize.tcl]

# A failed legalization leaves its database behind for the placement check.
if {[catch {detailed_placement} message]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_legalize_failed.odb
  error $message
}
check_placement -verbose
global_connect
