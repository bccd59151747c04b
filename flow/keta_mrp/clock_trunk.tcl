# Keta-MRP top clock trunk: from the south pin up the middle seam, along both strips to the slices

source [file join $::top_flow clock_balance.tcl]
source [file join $::top_flow ../lib/array.tcl]

# This file is sourced inside the tree builder's wrapper.
global strip_names column_skip trunk_cell delay_cell delay_prefix slices insertion register_pins strip_registers chain_count balance_threshold balance_parasitics

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(TOP_SEAM) / 2.0 * $micron)}]
set trunk_cell BUFx16f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

# slice array and the middle seam
set slices {}
foreach entry $::slice_clock_pins {
  lassign $entry name net_name
  lappend slices [$block findInst $name]
}
if {[llength $slices] != 8} {
  utl::error FLW 50 "expected eight slice clock pins, found [llength $slices]"
}
lassign [slice_array $slices] edges array_south array_north
set middle [expr {[llength $edges] / 2}]
set seam_x [expr {([lindex $edges [expr {$middle - 1}]] + [lindex $edges $middle]) / 2}]
set south_y [expr {([$core yMin] + $array_south - $halo) / 2}]
set north_y [expr {($array_north + $halo + [$core yMax]) / 2}]

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# root, strip taps and half strips
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_x [[[lindex [$port getBPins] 0] getBBox] xCenter]
set trunk [trunk_buffer clktrunk_root $port_x $south_y $port_net]
set strip(south) [trunk_buffer clktrunk_south $seam_x $south_y $trunk]
# The north branch climbs the middle seam through the repeater slots that
# the floorplan left there (trunk_slots.tcl), south to north. It starts at
# the south tap, right below the first slot: from the root the first piece
# ran 126 um and the first repeater's input had 101.2 ps of slew after the
# tree of top-route-23.
set slots [dict create]
foreach row [$block getRows] {
  if {[regexp {^trunk_slot_(\d+)_\d+$} [$row getName] -> slot]} {
    set box [$row getBBox]
    dict lappend slots $slot [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set seam_net $strip(south)
foreach slot [lsort -integer [dict keys $slots]] {
  set boxes [dict get $slots $slot]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  set seam_net [trunk_buffer clktrunk_seam_$slot [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] $seam_net]
}
set strip(north) [trunk_buffer clktrunk_north $seam_x $north_y $seam_net]
set strip_y(south) $south_y
set strip_y(north) $north_y

# strip registers from the strip taps
foreach entry $::strip_roots {
  lassign $entry side name
  set input [[$block findInst $name] findITerm A]
  $input disconnect
  $input connect $strip($side)
}

set halves [dict create]
foreach inst $slices {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set side [expr {$x < $seam_x ? "west" : "east"}]
  set row [expr {$y < ($array_south + $array_north) / 2 ? "south" : "north"}]
  dict lappend halves "$row $side" [list $inst $x $y]
}

# Each slice has a driver of its own just outside its pin edge. Each half
# strip's driver has a repeater halfway to its tap: 137 um from the tap, its
# input had 127 to 140 ps of slew after the tree of top-route-23.
set slice_drivers [dict create]
dict for {key members} $halves {
  lassign $key row side
  set xs [lmap member $members { lindex $member 1 }]
  set half_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mid [trunk_buffer clkstrip_${row}_${side}_mid [expr {($seam_x + $half_x) / 2}] $strip_y($row) $strip($row)]
  set half [trunk_buffer clkstrip_${row}_$side $half_x $strip_y($row) $mid]
  foreach member $members {
    lassign $member inst x y
    set offset [expr {$halo + $micron}]
    set driver_y [expr {$row eq "south" ? $y - $offset : $y + $offset}]
    set net [trunk_buffer clkslice_[$inst getName] $x $driver_y $half]
    [$inst findITerm clk] connect $net
    dict set slice_drivers [$inst getName] clkslice_[$inst getName]
  }
}
puts [format "Clock trunk: seam at x %.3f um, strips at y %.3f and %.3f um" \
  [expr {double($seam_x) / $micron}] [expr {double($south_y) / $micron}] [expr {double($north_y) / $micron}]]

# balance
# A slice's registers see its clock pin's arrival plus the slice's own
# insertion delay, which its abstract gives as clock_tree_path arcs. The
# balance is struck at the slow corner, where setup binds.
set insertion [block_insertion $::env(SLICE_LIB_SLOW) clk]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set delay_prefix clkdelay
set chain_count 0
set balance_threshold 5.0
set balance_parasitics {estimate_parasitics -placement}
collect_clock_groups
balance_clock_groups $port_net $slice_drivers "the trunk"
