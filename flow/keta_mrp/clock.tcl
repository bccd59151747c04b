# Keta-MRP top after the clock tree: chains by leaf net, budgets against the built tree, then repair

source [file join [file dirname [info script]] scan_restitch.tcl]

# The port budgets name a reference register only once the tree exists, so
# the constraints are read again before the timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# The tree builder clones clock gates and leaves the clones' enables on the
# original gates' nets, with up to 2.1 ns of slew (top-route-12), and the
# slice pins at the ends of strip wires had no slew limit until the
# constraints gave one. Slew is repaired once more before timing.
repair_design_helper

if {$::env(TOP_SETUP_REPAIR)} {
  repair_timing_helper -setup
}
repair_timing_helper -hold
source [file join [file dirname [info script]] legalize.tcl]

# A failed legalization leaves its database behind for the placement check.
if {[catch {detailed_placement} message]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_legalize_failed.odb
  error $message
}
check_placement -verbose
global_connect
