# Slice abstract from the placed database: LEF, and Liberty for one corner

source $::env(SCRIPTS_DIR)/load.tcl

# write_timing_model counts an input's driving cell into every arc from it,
# the clock's too, so the views are written without the SDC's drivers.
proc set_driving_cell {args} {}

load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set corner $::env(CORNERS)
write_timing_model -library_name mrp_slice_$corner -cell_name mrp_slice \
  $::env(RESULTS_DIR)/mrp_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/mrp_slice.lef
}
