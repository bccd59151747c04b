# Keta-MRP top after the clock tree: timing, clocks, slew and area at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] ../lib/clock.tcl]
source [file join [file dirname [info script]] ../lib/report.tcl]

set stage $::env(TOP_STAGE)
set view $::env(CORNERS)
set report $::env(REPORTS_DIR)/${stage}_$view.rpt

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics as the stage knows them. The SDC comes after them, since its
# port budgets count from the clock arrival. A routed stage writes its SPEF
# for this corner.
if {$stage eq "4_cts"} {
  set_wire_rc -clock -layer M4
  source [file join [file dirname [info script]] wire_rc.tcl]
  estimate_parasitics -placement
} elseif {[string match 5_1* $stage]} {
  # read_guides gives no parasitics (GRT-0008), so the report would leave
  # out every wire.
  utl::error FLW 60 "global routing is not kept in the database, report 4_cts or a routed stage"
} else {
  set spef $::env(RESULTS_DIR)/${stage}_$view.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name slices -through [get_pins -of_objects [get_cells -filter "ref_name == mrp_slice" *]]
report_stage_timing $report "$stage at the $view corner" 3

# clocks of the top's own registers, then each slice's registers through
# its pin and its own insertion delay
set clock_report_file $::env(REPORTS_DIR)/${stage}_${view}_clock.rpt
source [file join [file dirname [info script]] ../flat/clock_report.tcl]

set liberty [dict get {WC SLICE_LIB_SLOW BC SLICE_LIB_FAST} $view]
set insertion [block_insertion $::env($liberty) clk]
set channel [open $clock_report_file a]
puts $channel ""
puts $channel [format "Slices, pin arrival plus the abstract's insertion of %.1f ps, against the top's mean of %.1f ps" \
  $insertion $top_mean]
foreach cell [get_cells -filter "ref_name == mrp_slice" *] {
  set pin [get_pins [get_full_name $cell]/clk]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  puts $channel [format "  %-10s pin %7.1f  registers %7.1f  %+7.1f from the top's mean" \
    [get_full_name $cell] $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $top_mean}]]
}
close $channel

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
puts $channel [format "cells %d, cell area %.0f um2, slices %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [format "SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" {*}[lmap flavor {SL L R} {
  expr {100.0 * [dict get $flavors $flavor] / $cells}
}]]
close $channel

# Both modes hold scan_en by case analysis, which hides its slew. Its tree is
# timed here with the case lifted, against each SE pin's own limit.
unset_case_analysis [get_ports scan_en]
set worst_slew 0.0
set worst_pin ""
set failing 0
set se_pins [get_pins -hierarchical */SE]
foreach pin $se_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
with_output_to_variable violators { report_check_types -max_slew -violators -no_line_splits }
foreach line [split $violators \n] {
  if {[regexp {/SE\s} $line]} {
    incr failing
  }
}
set channel [open $report a]
puts $channel [format "scan enable, case lifted: %d SE pins, worst slew %.1f ps at %s, %d over their limit" \
  [llength $se_pins] $worst_slew $worst_pin $failing]
close $channel
