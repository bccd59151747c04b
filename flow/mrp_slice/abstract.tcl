# Slice abstract: LEF, and Liberty for the one corner loaded

source $::env(SCRIPTS_DIR)/load.tcl

# write_timing_model counts an input's driving cell into every arc from it,
# the clock's too, so the views are written without the SDC's drivers.
proc set_driving_cell {args} {}

set corner $::env(CORNERS)
set source $::env(SLICE_ABSTRACT_FROM)
load_design $source.odb $source.sdc

if {$source eq "6_final"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/abstract_$corner.spef
  read_spef $::env(OBJECTS_DIR)/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name mrp_slice_$corner -cell_name mrp_slice \
  $::env(RESULTS_DIR)/mrp_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/mrp_slice.lef
}
