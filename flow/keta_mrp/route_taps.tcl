# Keta-MRP top: the trunk slot rows' tap cells on a routed database whose
# floorplan had none (slot_taps.tcl). The taps have only their supply rails
# on M1, where the slot rows' rails already run, so no net is routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_TAPS_INPUT) 5_1_grt.sdc
source [file join [file dirname [info script]] slot_taps.tcl]
puts "Trunk slot taps placed: [place_slot_taps]"
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
