# Routed slice ECO: hold and slew repair on extracted parasitics, then the touched nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics, one set of rules for both corners
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# every cell's place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# A clock net whose sinks see an edge slower than 75 ps at SS (about 55 ps
# at TT, against 60) gets a buffer among its sinks. Most are ring gates
# that drive their 11 flops alone.
source [file join [file dirname [info script]] ../lib/nets.tcl]
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set pins {}
  set worst 0
  set sx 0
  set sy 0
  foreach load [net_loads $net] {
    set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    lappend pins $pin
    lassign [[$load getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  if {$worst <= 75 || ![llength $pins]} {
    continue
  }
  set count [llength $pins]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {$sx / $count / double($dbu)}] [expr {$sy / $count / double($dbu)}]] \
    -buffer_name clkeco_$clock_buffers -net_name clkeco_net_$clock_buffers
  puts [format "ECO: %s, %.1f ps at SS over %d sinks, buffered" [$net getName] $worst $count]
  incr clock_buffers
}

# repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# A net keeps its wires only where none of its cells was added, moved or
# resized.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $touched] nets routed again"
global_route -end_incremental

# The loaded database carries every net's guides, and the detailed router
# routes each net that has guides again. Only the touched nets keep theirs.
set kept 0
foreach net [$block getNets] {
  if {[lsearch -exact -sorted $touched $net] < 0 && [llength [$net getGuides]]} {
    $net clearGuides
    incr kept
  }
}
puts "ECO: $kept nets keep their wires"

# routing and fill as in the flow
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
