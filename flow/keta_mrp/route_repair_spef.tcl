# Keta-MRP top: extraction of a routed database for a repair round, in a
# session of its own, which writes no database (see route_repair.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_REPAIR_INPUT) 5_1_grt.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
