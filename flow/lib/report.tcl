# Reports shared by the blocks

# Share of logic cells in each threshold flavor, from the master's suffix.
proc report_vt_mix {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      continue
    }
    dict incr counts $flavor
    incr total
  }
  foreach {flavor name} {SL SLVT L LVT R RVT} {
    set count [expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0}]
    puts [format "%-5s %6d cells %5.1f%%" $name $count [expr {100.0 * $count / max($total, 1)}]]
  }
  puts [format "all   %6d cells" $total]
}

# Setup paths of a placed block by kind (from inputs, to outputs, between
# registers), with slew and capacitance misses and parasitics estimated from
# placement.
proc report_placed_timing {file} {
  estimate_parasitics -placement
  group_path -name inputs -from [all_inputs]
  group_path -name outputs -to [all_outputs]
  group_path -name registers -from [all_registers] -to [all_registers]

  set channel [open $file w]
  close $channel
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Timing of a built tree by the caller's path groups: worst paths and
# electrical misses, into a new file.
proc report_stage_timing {file title paths} {
  set channel [open $file w]
  puts $channel $title
  close $channel
  report_tns >> $file
  report_tns -min >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
