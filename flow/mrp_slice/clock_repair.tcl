# After the clock tree: SRAM clocks, port budgets on the built tree, repair

source [file join [file dirname [info script]] ../lib/clock.tcl]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    set net [nearest_leaf_net $pin]
    $pin connect $net
    puts "[$inst getName] clocked from [$net getName]"
  }
}

# Port budgets count from the registers' mean clock arrival, which the
# SDC finds only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
