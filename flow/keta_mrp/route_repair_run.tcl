# Keta-MRP top: a repair round on a routed database of its own, up to global routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_REPAIR_INPUT) 5_1_grt.sdc
source [file join [file dirname [info script]] route_repair.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair_grt.odb
