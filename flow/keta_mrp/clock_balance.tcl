# Top clock balance: the column tree, each strip tree and each slice behind its pin

source [file join [file dirname [info script]] ../lib/clock.tcl]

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

# Top registers, those behind each strip root apart, from the strip roots
# that the tree stage made.
proc collect_clock_groups {} {
  set ::strip_names [dict create]
  foreach entry $::strip_roots {
    lassign $entry side name
    dict set ::strip_names $name $side
  }
  set ::register_pins {}
  set ::strip_registers [dict create]
  set ::column_skip [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "mrp_slice" || [string match ICG* $master]} {
      continue
    }
    lappend ::register_pins $pin
    set root [strip_root [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    if {$root ne ""} {
      dict lappend ::strip_registers $root $pin
      dict set ::column_skip [get_full_name $pin] 1
    }
  }
  if {![llength $::register_pins]} {
    utl::error FLW 52 "clk reaches no register of the top"
  }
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
# detailed placer spreads. A chain grows towards its loads. The parasitics of
# the new nets come from ::balance_parasitics.
proc delay_chain {load_pins count location} {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::delay_cell -load_pins $load_pins -location $location \
      -buffer_name ${::delay_prefix}_$::chain_count -net_name ${::delay_prefix}_net_$::chain_count
    incr ::chain_count
  }
  {*}$::balance_parasitics
}

# Closes the gap to a target from the latency that latency_command reads:
# one buffer, then a second to learn what one more buffer of the chain adds,
# then the rest in one go, then single steps. The first buffer's own step
# is not taken for the rest, since it also puts the new buffer's small input
# on the old net in place of the old pin: after routing on top-route-27 it
# read 8.0 ps where each further buffer added 25 ps, so 13 more put u_slice0
# 252 ps late.
proc close_gap {load_pins location latency_command target} {
  set before [{*}$latency_command]
  if {$target - $before <= $::balance_threshold} {
    return 0
  }
  delay_chain $load_pins 1 $location
  set added 1
  set first [{*}$latency_command]
  if {$first - $before < 1.0} {
    utl::error FLW 54 "a delay buffer added [format %.2f [expr {$first - $before}]] ps"
  }
  if {$target - $first <= $::balance_threshold} {
    return $added
  }
  delay_chain $load_pins 1 $location
  incr added
  set step [expr {[{*}$latency_command] - $first}]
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

proc column_latency {} {
  set values {}
  foreach pin $::register_pins {
    if {![dict exists $::column_skip [get_full_name $pin]]} {
      lappend values [arrival $pin]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc location_of {inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# The latest group sets the target. Every earlier group gets a chain at its
# head, so its registers all move by the same amount. slice_drivers maps
# each slice to the trunk buffer at its clock pin.
proc balance_clock_groups {port_net slice_drivers label} {
  set block [ord::get_db_block]
  report_balance "Clock $label, unbalanced"

  set target [column_latency]
  dict for {root pins} $::strip_registers {
    set target [expr {max($target, [strip_latency $root])}]
  }
  foreach inst $::slices {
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
  set column_added [close_gap $column_loads [location_of $column_head] column_latency $target]

  set strip_added 0
  dict for {root pins} $::strip_registers {
    set head [$block findInst $root]
    incr strip_added [close_gap [get_pins $root/A] [location_of $head] [list strip_latency $root] $target]
  }

  set slice_added 0
  foreach inst $::slices {
    set driver [$block findInst [dict get $slice_drivers [$inst getName]]]
    incr slice_added [close_gap [get_pins [$driver getName]/A] [location_of $driver] \
      [list slice_latency [$inst getName]] $target]
  }
  report_balance "Clock $label, balanced"
  puts [format "Clock balance %s: slice insertion %.1f ps, delay buffers %d ahead of the column tree, %d of the strips, %d of the slices" \
    $label $::insertion $column_added $strip_added $slice_added]
}
