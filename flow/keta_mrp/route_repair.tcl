# Keta-MRP top after detailed routing: clock balance and timing repair on extracted parasitics

set ::top_flow [file dirname [file normalize [info script]]]
source [file join $::top_flow route_guides.tcl]
source [file join $::top_flow clock_balance.tcl]
source [file join $::top_flow slot_taps.tcl]

set block [ord::get_db_block]

# parasitics of the routed nets, read for each corner
# The resizer reads the nets that it changes as wire load models (EST-0027),
# so setup repair here only resizes. With placement estimates underneath, its
# first buffer stopped the incremental router (GRT-0703) on top-route-11.
# The extraction runs in a session of its own (route_repair_spef.tcl): the
# extractor rewrites the routed wires in the database, and the detailed
# router then read them back with 1.2 million violations a tenth of the way
# through its first pass on top-route-30, as on the routed slice with 30
# nets unrouted (685,588 at 30%, against 233 without the extraction).
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
if {![file exists $spef]} {
  utl::error FLW 64 "no extraction of the routed database: $spef"
}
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

# cells, their places and net pins as routed, to find what the repair changes
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [inst_state $inst]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

# The incremental global route starts before the round's first new net.
# Started after the port buffers and the clock balance, it left their new
# nets without guides: three on top-route-34's round (a port buffer's two
# nets and a net of the balance's chains).
global_route -start_incremental

# tap cells of the trunk slots, where the floorplan had none
puts "Trunk slot taps placed: [place_slot_taps]"

# Leaf clock nets that span more than TOP_LEAF_SPAN um are split as after
# the tree builder (clock_leaves.tcl), where the database was built before
# that split: the routed top of top-route-27 had 357.4 ps of clock slew at
# TT on 95 register clock pins, against the specification's 60 ps. The
# moved leaf buffers and their copies are placed again below, and their nets
# routed again. A database whose tree stage split its leaf nets already
# (clock_tree.tcl, from top-route-29 on) has its split buffers, and the
# routed top of top-route-33 passed signoff's clocks check: its leaves are
# not split again.
if {[$block findInst clkbuf_split_0] eq "NULL"} {
  source [file join $::top_flow clock_leaves.tcl]
} else {
  puts "Leaf clock nets split after the tree already: none split here"
}

# A clock net that clocks registers, and whose driver stands more than half
# of TOP_LEAF_SPAN um outside the box of its loads, gets a buffer at the
# centre of its loads. On top-route-35's route one net was such, whose
# driver, a slew repair buffer between a split leaf buffer and its three
# strip merge registers, stood 94.5 um west of them: the registers' clock
# slew was 145.4 ps at TT, against the specification's 60 ps.
set micron [$block getDbUnitsPerMicron]
set far_limit [expr {$::env(TOP_LEAF_SPAN) / 2.0 * $micron}]
set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set loads [net_loads $net]
  set clocked 0
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      set clocked 1
    }
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {!$clocked} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  set outside [expr {max(0, $x0 - $dx, $dx - $x1) + max(0, $y0 - $dy, $dy - $y1)}]
  if {$outside > $far_limit} {
    lappend far_nets [list $net $loads [expr {($x0 + $x1) / 2.0 / $micron}] [expr {($y0 + $y1) / 2.0 / $micron}] $outside]
  }
}
set far_count 0
foreach far $far_nets {
  lassign $far net loads x y outside
  set load_pins [lmap iterm $loads { pin_by_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $load_pins -location [list $x $y] \
    -buffer_name clkbuf_near_$far_count
  [[lindex $loads 0] getNet] setSigType CLOCK
  puts [format "Clock net %s: driver %.1f um outside its %d loads, buffer at (%.1f, %.1f)" \
    [$net getName] [expr {$outside / double($micron)}] [llength $loads] $x $y]
  incr far_count
}
puts "Clock nets with a buffer at their loads: $far_count"

# Input ports whose net reaches logic with no buffer of its own get one. On
# top-route-27, scan_in[16] and scan_in[20] fed their first scan flop
# straight from the port, and signoff's electrical check requires a buffer.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set logic {}
  foreach iterm [net_loads $net] {
    if {![is_buffer [$iterm getInst]]} {
      lappend logic $iterm
    }
  }
  if {![llength $logic]} {
    continue
  }
  set name [$bterm getName]
  set load_pins [lmap iterm $logic { pin_by_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set micron [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load_pins \
    -location [list [expr {double([$pin_box xMin]) / $micron}] [expr {double([$pin_box yMin]) / $micron + 2.0}]] \
    -buffer_name port_buffer_[regsub -all {\W} $name _]
  puts "Port buffer for $name ([llength $logic] logic loads)"
  incr port_buffers
}
puts "Port buffers added: $port_buffers"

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
# The functional constraints hold scan_en and scan_mode at 0, and the
# resizer leaves a net under case analysis alone: the routed top of
# top-route-27 had up to 891 ps of slew on the test enables of the split
# clock gates, whose scan_en leaf reached them from 350 um away. The case is
# lifted for the slew repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]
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

# Hold in scan shift, where scan_en and scan_mode are 1 and the scan inputs
# and outputs have budgets of their own. Only hold is repaired: a shift cycle
# is 10 ns. On top-route-27, signoff found shift hold at -80.8 ps at SS from
# scan_in[16], a miss that the functional constraints cannot show.
#
# The timer has no command that clears its constraints, so the shift
# constraints are read over the functional ones, whose exceptions stay: the
# functional exceptions from the scan inputs and to the scan outputs (written
# back by the flow merged with the resets' own) are lifted first, and the
# others (resets, the APB crossing) are the shift mode's too.
#
# A clock gate whose test enable is held at 1 passes no clock edge in this
# timer, so with scan_en at 1 every register behind a gate, such as the
# first flop of scan_in[16]'s chain, is left untimed. In this pass scan_en
# is therefore free, and the scan flops' own test enables are held at 1
# instead, which selects their scan inputs as the shift mode does.
foreach ports {{apb_rst_n rst_n scan_in[*]} {scan_in[*]}} {
  unset_path_exceptions -setup -from [get_ports $ports]
  unset_path_exceptions -hold -from [get_ports $ports]
}
unset_path_exceptions -setup -to [get_ports scan_out[*]]
unset_path_exceptions -hold -to [get_ports scan_out[*]]
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set scan_enables {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_enables [pin_by_name "[$inst getName]/SE"]
  }
}
set_case_analysis 1 $scan_enables
puts "Scan shift hold before its repair, [llength $scan_enables] scan flops"
report_worst_slack -min
repair_timing_helper -hold
report_worst_slack -min
unset_case_analysis $scan_enables
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Only new and resized cells are placed again. Every other cell is locked
# around the detailed placer, so its routing stays valid.
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $routed $name] || [dict get $routed $name] ne [inst_state $inst]} {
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
set unguided [unguided_nets $block]
if {[llength $unguided]} {
  utl::error FLW 67 "[llength $unguided] nets without a global route guide after the round: [lrange $unguided 0 9]"
}
