# Keta-MRP top clock trunk: from the south pin up the middle seam, along both strips to the slices

source [file join $::top_flow ../lib/clock.tcl]

# This file is sourced inside the tree builder's wrapper.
global strip_names column_skip trunk_cell delay_cell slices insertion register_pins strip_registers chain_count balance_threshold

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(TOP_SEAM) / 2.0 * $micron)}]
set trunk_cell BUFx16f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

# slice array and the middle seam
set slices {}
set columns {}
set array_south inf
set array_north -inf
foreach entry $::slice_clock_pins {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lappend slices $inst
  lappend columns [$box xMin] [$box xMax]
  set array_south [expr {min($array_south, [$box yMin])}]
  set array_north [expr {max($array_north, [$box yMax])}]
}
if {[llength $slices] != 8} {
  utl::error FLW 50 "expected eight slice clock pins, found [llength $slices]"
}
set edges [lsort -integer -unique $columns]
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
set strip(north) [trunk_buffer clktrunk_north $seam_x $north_y $trunk]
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

# Each slice has a driver of its own just outside its pin edge.
set slice_drivers [dict create]
dict for {key members} $halves {
  lassign $key row side
  set xs [lmap member $members { lindex $member 1 }]
  set half_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set half [trunk_buffer clkstrip_${row}_$side $half_x $strip_y($row) $strip($row)]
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

# the strip root above a register, or "" for the column tree
proc strip_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[dict exists $::strip_names [$source getName]]} {
      return [$source getName]
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      set input [$source findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# top registers, those behind each strip root apart
set strip_names [dict create]
foreach entry $::strip_roots {
  lassign $entry side name
  dict set strip_names $name $side
}
set register_pins {}
set strip_registers [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "mrp_slice" || [string match ICG* $master]} {
    continue
  }
  lappend register_pins $pin
  set root [strip_root [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
  if {$root ne ""} {
    dict lappend strip_registers $root $pin
  }
}
if {![llength $register_pins]} {
  utl::error FLW 52 "clk reaches no register of the top"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    utl::error FLW 53 "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc strip_latency {root} {
  set values [lmap pin [dict get $::strip_registers $root] { arrival $pin }]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc slice_latency {name} {
  return [expr {[arrival [get_pins $name/clk]] + $::insertion}]
}

proc report_balance {label} {
  set line [format "%-22s column %6.1f" $label [column_latency]]
  dict for {root pins} $::strip_registers {
    append line [format "  %s %6.1f" $root [strip_latency $root]]
  }
  foreach inst $::slices {
    append line [format "  %s %6.1f" [$inst getName] [slice_latency [$inst getName]]]
  }
  puts "$line ps"
}

# Delay buffers in front of a set of load pins, all at one spot, which the
# detailed placer spreads. A chain grows towards its loads.
set chain_count 0
proc delay_chain {load_pins count location} {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::delay_cell -load_pins $load_pins -location $location \
      -buffer_name clkdelay_$::chain_count -net_name clkdelay_net_$::chain_count
    incr ::chain_count
  }
  estimate_parasitics -placement
}

# Closes the gap to a target from the latency that latency_command reads:
# one buffer to learn its delay, then the rest in one go, then single steps.
proc close_gap {load_pins location latency_command target} {
  set before [{*}$latency_command]
  if {$target - $before <= $::balance_threshold} {
    return 0
  }
  delay_chain $load_pins 1 $location
  set added 1
  set step [expr {[{*}$latency_command] - $before}]
  if {$step < 1.0} {
    utl::error FLW 54 "a delay buffer added [format %.2f $step] ps"
  }
  set more [expr {int(round(($target - [{*}$latency_command]) / $step))}]
  if {$more > 0} {
    delay_chain $load_pins $more $location
    incr added $more
  }
  for {set round 0} {$round < 4 && $target - [{*}$latency_command] > $step / 2} {incr round} {
    delay_chain $load_pins 1 $location
    incr added
  }
  return $added
}

set balance_threshold 5.0

# The latest group sets the target: the column tree, each strip tree and
# each slice behind its pin. Every earlier group gets a chain at its head,
# so its registers all move by the same amount.
proc column_latency {} {
  set values {}
  foreach pin $::register_pins {
    if {![dict exists $::column_skip [get_full_name $pin]]} {
      lappend values [arrival $pin]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set column_skip [dict create]
dict for {root pins} $strip_registers {
  foreach pin $pins {
    dict set column_skip [get_full_name $pin] 1
  }
}
report_balance "Clock after the trunk"

set target [column_latency]
dict for {root pins} $strip_registers {
  set target [expr {max($target, [strip_latency $root])}]
}
foreach inst $slices {
  set target [expr {max($target, [slice_latency [$inst getName]])}]
}

set column_loads {}
set column_head ""
foreach iterm [net_loads $port_net] {
  set inst [$iterm getInst]
  if {[$inst getName] ne "clktrunk_root"} {
    lappend column_loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set column_head $inst
  }
}
if {$column_head eq ""} {
  utl::error FLW 55 "the clock port feeds no register tree"
}
proc location_of {inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
set column_added [close_gap $column_loads [location_of $column_head] column_latency $target]

set strip_added 0
dict for {root pins} $strip_registers {
  set head [$block findInst $root]
  incr strip_added [close_gap [get_pins $root/A] [location_of $head] [list strip_latency $root] $target]
}

set slice_added 0
foreach inst $slices {
  set driver [$block findInst [dict get $slice_drivers [$inst getName]]]
  incr slice_added [close_gap [get_pins [$driver getName]/A] [location_of $driver] \
    [list slice_latency [$inst getName]] $target]
}
report_balance "Clock balanced"
puts [format "Clock balance: slice insertion %.1f ps, delay buffers %d ahead of the column tree, %d of the strips, %d of the slices" \
  $insertion $column_added $strip_added $slice_added]
