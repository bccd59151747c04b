# Keta-MRP top before the clock tree: scan enable, wire model, slice clock pins

set ::top_flow [file dirname [file normalize [info script]]]
source [file join $::top_flow ../lib/clock.tcl]
source [file join $::top_flow wire_length.tcl]
set block [ord::get_db_block]

# The trunk's repeater slots in the middle seam are opened for the trunk
# (trunk_slots.tcl). A slot's blockage spans its rows from the tap's east
# edge, so it lies within the rows' width and covers their height.
set slot_boxes {}
foreach row [$block getRows] {
  if {[string match trunk_slot_* [$row getName]]} {
    set box [$row getBBox]
    lappend slot_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach slot $slot_boxes {
    lassign $slot x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      odb::dbBlockage_destroy $blockage
      incr opened
      break
    }
  }
}
puts "Trunk slots opened: $opened"
if {$opened != $::env(TOP_TRUNK_SLOTS)} {
  utl::error FLW 65 "opened $opened trunk slots of $::env(TOP_TRUNK_SLOTS)"
}

# The platform models clock wires at M2's resistance and routes them on M4
# to M7. With the model at M6, global routing clocked a slot launch flop 308
# ps later than the tree had planned (top-route-12), so clock wires are
# modelled at M4, the lowest layer they may take (20.3 ohm/um).
set_wire_rc -clock -layer M4
source [file join $::top_flow wire_rc.tcl]

# clock gates in the tree's flavor, as in the slice
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
    incr gates
  }
}
puts "Clock gates in LVT: $gates"
source [file join $::top_flow clock_gates.tcl]

# scan enable
# The functional constraints hold scan_en at 0, so placement left its 11,500
# loads on one unbuffered net. The case is lifted for one repair_design pass,
# which builds its buffer tree for shift mode, and the constraints are read
# again after the clock tree. The pass follows the split of the clock gates,
# whose new gates' test enables joined one leaf net of that tree when it came
# first: at global routing two of them saw 643 and 1,467 ps of slew
# (top-route-26).
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# The tree builder would put the eight slices on a macro tree of its own,
# rooted in the west column. Their clock pins leave the net here and are
# joined to the trunk once the register tree is built.
set ::slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrp_slice"} {
    set pin [$inst findITerm clk]
    lappend ::slice_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "Slice clock pins off the tree: [llength $::slice_clock_pins]"

# Registers and clock gates in the strips get a root buffer of their own in
# each strip. With one tree over the column and both strips, the strip merge
# flops at the far end of a strip were clocked 690 ps after the column's,
# and hold repair stalled at -620 ps with 9,000 buffers added. The tree
# builder gives each root a tree of its own, and the trunk feeds the roots
# from the strip taps afterwards.
# The column ends half a seam west of the slices, and a cell east of that
# stands in a strip.
set core [$block getCoreArea]
set column_east [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrp_slice"} {
    set column_east [expr {min($column_east, [[$inst getBBox] xMin] - $::env(TOP_SEAM) / 2.0 * [$block getDbUnitsPerMicron])}]
  }
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set port_net [[$block findBTerm clk] getNet]
set strip_pins [dict create south {} north {}]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $column_east} {
    continue
  }
  dict lappend strip_pins [expr {$y < $middle_y ? "south" : "north"}] $iterm
}
set ::strip_roots {}
dict for {side pins} $strip_pins {
  if {![llength $pins]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkstrip_root_$side]
  $root setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  set net [odb::dbNet_create $block clkstrip_root_${side}_net]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::strip_roots [list $side clkstrip_root_$side]
  puts "Strip clock root $side: [llength $pins] sinks"
}

# ORFS runs the detailed placer straight after the tree builder, with no hook
# in between. The tree builder is therefore wrapped so that the trunk, its
# balance and the delays of the output registers' gates go in first, and
# every new buffer in the west column joins the column's group before
# legalization (see legalize.tcl).
#
# The strip roots are off the clock net while the tree builder runs, each
# with a clock of its own on its output, so that each strip's tree is built
# and balanced by itself. With the roots on the port net, the builder took
# each for a macro pin up to 370 um from the port, and its latency
# balancing padded every branch of the column to the strips' latency: 11 to
# 25 delay buffers ahead of every column register (top-route-15,
# top-route-20). A second pass of the builder for the strip nets alone
# stopped in its characterization (CTS-0065).
rename ::clock_tree_synthesis ::keta_tree_builder
proc ::clock_tree_synthesis {args} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set period [get_property [get_clocks clk] period]
  foreach entry $::strip_roots {
    lassign $entry side name
    [[$block findInst $name] findITerm A] disconnect
    create_clock -name keta_strip_$side -period $period [get_pins $name/Y]
  }
  ::keta_tree_builder {*}$args
  foreach entry $::strip_roots {
    lassign $entry side name
    delete_clock [get_clocks keta_strip_$side]
    [[$block findInst $name] findITerm A] connect $port_net
  }
  # On top-place-23's placement the builder left one split clock gate's
  # clock pin without a net (top-route-24). A clock pin of the top's own
  # cells that it left so is joined to the nearest leaf net of clk.
  set dropped 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $pin eq "NULL" || [$pin getNet] ne "NULL"} {
      continue
    }
    set net [nearest_leaf_net $pin clk]
    $pin connect $net
    puts "Clock pin [$inst getName]/CLK had no net after the tree builder; joined to [$net getName]"
    incr dropped
  }
  puts "Clock pins joined after the tree builder: $dropped"
  source [file join $::top_flow clock_leaves.tcl]
  source [file join $::top_flow clock_trunk.tcl]
  source [file join $::top_flow clock_ports.tcl]
  source [file join $::top_flow legalize.tcl]
}
