# Keta-MRP top after global routing: repair on the router's parasitics, then timing

# On global routing parasitics the resizer legalizes its own buffers, without
# our legalization, and 408 long-wire buffers over the slice array failed to
# place (DPL-0036, top-route-12). Slew and capacitance are therefore repaired
# on placement estimates, with the new cells legalized as at placement.
source [file join [file dirname [info script]] wire_rc.tcl]
global_route -start_incremental
estimate_parasitics -placement
repair_design_helper
source [file join [file dirname [info script]] legalize.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup repair by sizing on the router's parasitics stalled at -310.8 ps on
# top-route-10's tree, and its buffer removal took repeaters off long wires
# (-515.7 ps after 437 rounds on top-route-12). It runs only when asked for
# (TOP_GRT_SETUP_REPAIR=1), without buffer removal. Hold was repaired after
# the tree, and its buffers here would go through the resizer's own
# legalization, so it is left to the repair round after routing.
estimate_parasitics -global_routing
if {[info exists ::env(TOP_GRT_SETUP_REPAIR)] && $::env(TOP_GRT_SETUP_REPAIR)} {
  repair_timing_helper -setup -skip_buffering -skip_buffer_removal
}
check_placement -verbose
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# timing on global routing parasitics
source [file join [file dirname [info script]] ../lib/report.tcl]
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name slices -through [get_pins -of_objects [get_cells -filter "ref_name == mrp_slice" *]]
report_stage_timing $::env(REPORTS_DIR)/5_1_grt_timing.rpt "5_1_grt on global routing parasitics" 3
