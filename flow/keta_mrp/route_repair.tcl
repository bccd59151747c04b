# Keta-MRP top after detailed routing: clock balance and timing repair on extracted parasitics

source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]

# parasitics of the routed nets, read for each corner
# The resizer reads the nets that it changes as wire load models (EST-0027),
# so setup repair here only resizes. With placement estimates underneath, its
# first buffer stopped the incremental router (GRT-0703) on top-route-11.
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
puts "Routed timing before repair"
report_tns
report_worst_slack -max
report_worst_slack -min

# cells and net pins as routed, to find what the repair changes
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

# clock balance
# The trunk was balanced on placement parasitics, and the routed trunk
# clocks the slices up to 118 ps before the top's mean (top-route-9). The
# same balance runs again on the extracted clock nets, with its own chain
# names. The delay of a new chain buffer is read without wire, so the last
# single steps make up the difference.
set ::slices {}
set slice_drivers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrp_slice"} {
    lappend ::slices $inst
    dict set slice_drivers [$inst getName] clkslice_[$inst getName]
  }
}
set ::strip_roots {}
foreach side {south north} {
  if {[$block findInst clkstrip_root_$side] ne "NULL"} {
    lappend ::strip_roots [list $side clkstrip_root_$side]
  }
}
set ::insertion [block_insertion $::env(SLICE_LIB_SLOW) clk]
set ::delay_cell BUFx4_ASAP7_75t_L
set ::delay_prefix clkroute
set ::chain_count 0
set ::balance_threshold 10.0
set ::balance_parasitics list
collect_clock_groups
balance_clock_groups [[$block findBTerm clk] getNet] $slice_drivers "after routing"

# The port budgets count from the mean clock arrival, which the balance moves.
read_sdc $::env(TOP_SDC)

# timing repair
global_route -start_incremental
repair_design_helper
# On top-route-11 setup repair held at -149.3 ps on one scan output from
# its 315th round on, and neither -max_iterations 300 nor -repair_tns 10
# ended it before 390 rounds. Every buffer that it tried there failed
# (RSZ-0075), since the resizer reads the nets that it changes as wire load
# models. It therefore only sizes, swaps pins and clones, as at global
# routing. Neither -max_passes 20 nor -max_iterations 40 bounded its rounds
# on top-route-11's route (past 180 and 77 rounds), so it is left to end on
# its own, and TOP_SETUP_REPAIR=0 leaves it out.
if {$::env(TOP_SETUP_REPAIR)} {
  repair_timing_helper -setup -skip_buffering -skip_buffer_removal
}
repair_timing_helper -hold

# Only new and resized cells are placed again. Every other cell is locked
# around the detailed placer, so its routing stays valid.
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $routed $name] || [dict get $routed $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source [file join [file dirname [info script]] legalize.tcl]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets on a changed cell, and nets whose pins changed, lose their wires.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set again [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set again 1
    }
  }
  if {$again} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "Route repair: [dict size $changed] cells new or resized, $rerouted nets to route again"

global_route -end_incremental
