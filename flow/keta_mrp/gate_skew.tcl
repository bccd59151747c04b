# Keta-MRP top at global routing: clock gates' branches and single registers
# moved later where their inputs miss setup

# A clock gate's clock pin stands above its gated branch, and its enable and
# its registers' inputs close the grant loop. On the router's parasitics
# after the tree of top-route-31, 130 of 943 clock gates had their enable or
# a gated register's input missing setup, by up to 146.0 ps (the context
# table's ring gates and the live counts' gates), while the paths that those
# gates' own registers launch had 200 ps or more to spare; sizing alone then
# stalled at -64.5 ps. Such a gate gets delay buffers at its clock pin, which
# move the gate and its whole branch later: its enable and gated inputs gain
# what the branch moves, and the paths that the branch launches lose it. On
# that tree the gates' moves alone took the TNS from -21,677 ps to -4,098 ps
# and left the worst paths on registers outside the gates' branches, such as
# the scheduler's next_pending (-131.8 ps). A register whose input still
# misses and whose own paths have slack then gets a chain at its clock pin
# in the same way.
#
# A branch or register moves by what its misses need and a margin of
# TOP_GATE_SKEW_GAIN ps, but never so far that a path that it launches keeps
# less than TOP_GATE_SKEW_KEEP ps, and never more than TOP_GATE_SKEW_MAX ps;
# 0 leaves the step out. A gate with a register on a port path or a gate
# behind it, and a register on a port path, are left alone, since port
# registers keep within 30 ps of the top's mean. Hold that the later clocks
# cost is repaired after this, with setup.

source [file join [file dirname [info script]] ../lib/nets.tcl]

set skew_max [expr {[info exists ::env(TOP_GATE_SKEW_MAX)] ? $::env(TOP_GATE_SKEW_MAX) : 0}]
set skew_gain [expr {[info exists ::env(TOP_GATE_SKEW_GAIN)] ? $::env(TOP_GATE_SKEW_GAIN) : 20}]
set skew_keep [expr {[info exists ::env(TOP_GATE_SKEW_KEEP)] ? $::env(TOP_GATE_SKEW_KEEP) : 60}]
set ::skew_cell BUFx2_ASAP7_75t_L

# the loads behind a gate's output, through the tree's buffers
proc gated_loads {gate} {
  set loads {}
  set front [list [$gate findITerm GCLK]]
  while {[llength $front]} {
    set iterm [lindex $front 0]
    set front [lrange $front 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[is_buffer $inst]} {
        lappend front [$inst findITerm Y]
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}

proc clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    utl::error FLW 71 "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc pin_slack {name kind} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 1e9
  }
  set value [get_property $pin $kind]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return 1e9
  }
  return $value
}

# Delay buffers at an instance's clock pin until it has moved by about the
# amount asked, at most ten; returns the move and the buffers.
proc move_later {name move} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  set clock_pin [get_pins $name/CLK]
  set before [clock_arrival $clock_pin]
  set count 0
  while {[clock_arrival $clock_pin] - $before < $move - 10.0 && $count < 10} {
    insert_buffer -buffer_cell $::skew_cell -load_pins $clock_pin -location $location \
      -buffer_name clkskew_$::skew_added -net_name clkskew_net_$::skew_added
    incr count
    incr ::skew_added
  }
  return [list [expr {[clock_arrival $clock_pin] - $before}] $count]
}

if {$skew_max > 0} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # registers on the budgeted port paths (scan and reset ports have none)
  set port_registers [dict create]
  set budgeted_in [get_ports {req_valid req_data[*] rsp_ready spill_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
  set budgeted_out [get_ports {req_ready rsp_valid rsp_data[*] spill_valid spill_data[*] apb_prdata[*] apb_pready apb_pslverr apb_irq}]
  set outputs [lmap port $budgeted_out { sta::get_port_pin $port }]
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set inputs [lmap port $budgeted_in { sta::get_port_pin $port }]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  # each gate's move, from the slacks as they stand
  set moves {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set name [$gate getName]
    set need [pin_slack $name/ENA slack_max]
    set launch 1e9
    set usable 1
    foreach load [gated_loads $gate] {
      set load_name [$load getName]
      if {[string match ICG* [[$load getMaster] getName]] || [dict exists $port_registers $load_name]} {
        set usable 0
        break
      }
      set need [expr {min($need, [pin_slack $load_name/D slack_max])}]
      set launch [expr {min($launch, [pin_slack $load_name/QN slack_max], [pin_slack $load_name/Q slack_max])}]
    }
    if {!$usable || $need >= 0} {
      continue
    }
    set move [expr {min($skew_gain - $need, $launch - $skew_keep, $skew_max)}]
    if {$move >= 10.0} {
      lappend moves [list $name $move $need $launch]
    }
  }

  # the chains, each grown until the clock pin has moved far enough
  set ::skew_added 0
  foreach entry $moves {
    lassign $entry name move need launch
    lassign [move_later $name $move] moved count
    puts [format "Clock gate %s: worst input %+.1f ps, launched paths %+.1f ps, moved %+.1f ps by %d buffers" \
      $name $need $launch $moved $count]
  }
  set gate_buffers $::skew_added

  # then single registers, top registers outside the gates' branches too,
  # on the slacks that the gates' moves leave
  set register_moves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master getName] eq "mrp_slice"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $port_registers $name]} {
      continue
    }
    set need [pin_slack $name/D slack_max]
    if {$need >= 0} {
      continue
    }
    set launch [expr {min([pin_slack $name/QN slack_max], [pin_slack $name/Q slack_max])}]
    set move [expr {min($skew_gain - $need, $launch - $skew_keep, $skew_max)}]
    if {$move >= 10.0} {
      lappend register_moves [list $name $move $need $launch]
    }
  }
  foreach entry $register_moves {
    lassign $entry name move need launch
    lassign [move_later $name $move] moved count
    puts [format "Register %s: input %+.1f ps, launched paths %+.1f ps, moved %+.1f ps by %d buffers" \
      $name $need $launch $moved $count]
  }
  utl::info FLW 70 "Clock gates moved later: [llength $moves], with $gate_buffers delay buffers"
  utl::info FLW 72 "Registers moved later: [llength $register_moves], with [expr {$::skew_added - $gate_buffers}] delay buffers"
}
