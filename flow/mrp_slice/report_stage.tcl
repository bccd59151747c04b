# Slice after the clock tree: timing, clock arrival, area and Vt mix at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] ../lib/report.tcl]

set stage $::env(SLICE_STAGE)
set view $::env(CORNERS)
set report $::env(REPORTS_DIR)/${stage}_$view.rpt

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics as the stage knows them. The SDC comes after them, since its
# port budgets count from the clock arrival.
if {$stage eq "4_cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {[string match 5_1* $stage]} {
  estimate_parasitics -global_routing
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/${stage}_$view.spef
  read_spef $::env(OBJECTS_DIR)/${stage}_$view.spef
}

set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)

group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name registers -from [all_registers] -to [all_registers]

report_stage_timing $report "$stage at the $view corner" 5

set clock_report_file $report
source [file join [file dirname [info script]] clock_report.tcl]

# Cells, area and Vt mix, filler, decap and taps aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavors [dict create SL 0 L 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set channel [open $report a]
puts $channel [format "cells %d, cell area %.0f um2, SRAMs %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [format "SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" {*}[lmap flavor {SL L R} {
  expr {100.0 * [dict get $flavors $flavor] / $cells}
}]]
close $channel
