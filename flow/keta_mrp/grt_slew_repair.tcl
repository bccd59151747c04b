# Keta-MRP top at global routing: slew and capacitance repaired again on the
# router's parasitics
#
# The first slew repair at global routing runs on placement estimates
# (global_route_repair.tcl). On the router's parasitics of top-route-26, 404
# pins still had more than Liberty's 320 ps of slew, up to 714 ps on signal
# nets such as an INVx1 that drives five flops 70 um away, since the router
# gives such nets more resistance than the estimate. This pass
# (TOP_GRT_SLEW_REPAIR) repairs them on the router's parasitics, with the
# new cells legalized as at placement and their nets routed again. It is off
# by default: on top-route-29's global route the resizer legalized every cell
# itself in the middle of this pass and had reached 13,000 of 71,140 nets
# after 11 minutes, so the trial was stopped.
source [file join [file dirname [info script]] wire_length.tcl]
estimate_parasitics -global_routing
puts "Slew and capacitance on the router's parasitics before their repair:\
 [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
global_route -start_incremental
repair_design_helper
source [file join [file dirname [info script]] legalize.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt
estimate_parasitics -global_routing
puts "Slew and capacitance on the router's parasitics after their repair:\
 [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
