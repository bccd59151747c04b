# Keta-MRP top after global routing: repair on the router's parasitics, then timing

# On global routing parasitics the resizer legalizes its own buffers, without
# our legalization, and 408 long-wire buffers over the slice array failed to
# place (DPL-0036, top-route-12). Slew and capacitance are therefore repaired
# on placement estimates, with the new cells legalized as at placement.
source [file join [file dirname [info script]] wire_rc.tcl]
source [file join [file dirname [info script]] wire_length.tcl]
global_route -start_incremental
estimate_parasitics -placement
repair_design_helper
source [file join [file dirname [info script]] legalize.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# slew and capacitance again on the router's parasitics (grt_slew_repair.tcl)
if {[info exists ::env(TOP_GRT_SLEW_REPAIR)] && $::env(TOP_GRT_SLEW_REPAIR)} {
  source [file join [file dirname [info script]] grt_slew_repair.tcl]
}

# Setup repair by sizing on the router's parasitics stalled at -310.8 ps on
# top-route-10's tree, and its buffer removal took repeaters off long wires
# (-515.7 ps after 437 rounds on top-route-12). On the tree of top-route-23
# it took the TNS from -24.7 ns to -0.3 ns in 19 minutes, by sizing, pin
# swaps and 20 clones, and ended on the one path that needs a new placement
# (top-route-23). It runs without buffering or buffer removal
# (TOP_GRT_SETUP_REPAIR, 1 by default), and the resized and cloned cells are
# legalized and their nets routed again.
#
# Hold was repaired after the tree, on placement estimates. On the router's
# parasitics a strip merge flop and a slot pipeline flop in the column, 26 um
# apart but on the north strip's tree and the column's, missed hold by 100.1
# ps (top-route-24). With TOP_GRT_HOLD_REPAIR (1 by default) hold is
# repaired here too, before the same legalization.
estimate_parasitics -global_routing

# clock gates' branches moved later where their inputs miss (gate_skew.tcl)
global_route -start_incremental
source [file join [file dirname [info script]] gate_skew.tcl]
global_route -end_incremental
estimate_parasitics -global_routing

set grt_setup [expr {[info exists ::env(TOP_GRT_SETUP_REPAIR)] && $::env(TOP_GRT_SETUP_REPAIR)}]
set grt_hold [expr {[info exists ::env(TOP_GRT_HOLD_REPAIR)] && $::env(TOP_GRT_HOLD_REPAIR)}]
if {$grt_setup} {
  repair_timing_helper -setup -skip_buffering -skip_buffer_removal
}
if {$grt_hold} {
  repair_timing_helper -hold
}
if {$grt_setup || $grt_hold} {
  global_route -start_incremental
  source [file join [file dirname [info script]] legalize.tcl]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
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
