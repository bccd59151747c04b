# Keta-MRP top: detailed routing of a repair round's changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repair_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] route_guides.tcl]
set unguided [unguided_nets [ord::get_db_block]]
if {[llength $unguided]} {
  utl::error FLW 68 "[llength $unguided] nets without a global route guide: [lrange $unguided 0 9]"
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_repair.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
