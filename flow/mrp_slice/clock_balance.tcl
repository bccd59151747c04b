# Clock tree trim: gated branches up to the free-running flops, SRAMs onto the register tree, far flops buffered

source [file join [file dirname [info script]] ../lib/nets.tcl]

# The tree builder hangs the 200 clock gates on a tree of their own and
# balances it only on average, so gated branches come 0 to 40 ps ahead of
# the free-running flops. Each branch that is early by more than half a
# buffer gets a buffer ahead of its gate, which makes the gate's enable
# check easier too.
set trim_cell BUFx2_ASAP7_75t_L
set trim_threshold 9

proc clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the clock gate at the head of a flop's branch, or "" for the port
proc branch_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock_balance: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# flops by branch
set free {}
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [branch_gate $inst]
  if {$gate eq ""} {
    lappend free [$inst findITerm CLK]
  } else {
    dict lappend branches [$gate getName] [$inst findITerm CLK]
  }
}

set target [mean [lmap pin $free { clock_arrival $pin }]]
puts [format "Free-running flops: %d, mean arrival %.1f ps" [llength $free] $target]

proc branch_offset {pins target} {
  return [expr {[mean [lmap pin $pins { clock_arrival $pin }]] - $target}]
}

# A branch with a deep tree of its own (the entry gate's 256 flops) comes
# late instead. Its gate moves up one level of the gates' tree, at most
# twice, and a tree buffer left without loads goes.
#
# A gate joins the upper net only while that net keeps at most
# raise_fanout loads. Without that bound, slice-route-4 moved 52 gates onto
# one delay buffer, whose routed net (146 fF) reached the far gates with a
# 266 ps edge at FF and clocked their flops 120 ps late at SS.
set raise_fanout 8
set raised 0
for {set round 1} {$round <= 2} {incr round} {
  set moved 0
  dict for {name pins} $branches {
    if {[branch_offset $pins $target] <= $trim_threshold} {
      continue
    }
    set gate_pin [[$block findInst $name] findITerm CLK]
    set net [$gate_pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    if {[llength [net_loads [[[$driver getInst] findITerm A] getNet]]] >= $raise_fanout} {
      continue
    }
    $gate_pin disconnect
    $gate_pin connect [[[$driver getInst] findITerm A] getNet]
    if {![llength [net_loads $net]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
    incr moved
  }
  if {!$moved} {
    break
  }
  incr raised $moved
  estimate_parasitics -placement
}

set trimmed 0
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  dict for {name pins} $branches {
    if {-[branch_offset $pins $target] <= $trim_threshold} {
      continue
    }
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $trim_cell \
      -load_pins [get_pins "$name/CLK"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clktrim_$trimmed -net_name clktrim_net_$trimmed
    incr trimmed
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  puts "Clock trim round $round: $added buffers"
}

set worst 0
dict for {name pins} $branches {
  set worst [expr {max($worst, abs([branch_offset $pins $target]))}]
}
puts [format "Clock trim: %d gates raised, %d buffers on %d gated branches, worst branch %.1f ps off" \
  $raised $trimmed [dict size $branches] $worst]

# The SRAMs need 50 ps of hold on every input. Each joins the register
# tree two levels above the free-running leaf nearest to its clock pin,
# through a buffer of its own, which clocks it about one buffer ahead of
# the flops. Its inputs have setup to spare, and its read paths gain the
# same time.
set sram_cell BUFx6f_ASAP7_75t_L
set sram_sources {}
set leaves {}
foreach pin $free {
  set driver [net_driver [$pin getNet]]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [lsearch -exact $leaves $driver] < 0} {
    lappend leaves $driver
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best NULL
  set best_distance inf
  foreach leaf $leaves {
    lassign [[$leaf getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "clock_balance: no free-running leaf for [$inst getName]"
  }

  set net [[[$best getInst] findITerm A] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $pin connect $net
  lappend sram_sources [list [$inst getName] $net $x $y]
}

# The resizer keeps its own parasitics, so the pins join their nets first
# and the buffers go in after a fresh estimate.
estimate_parasitics -placement
foreach entry $sram_sources {
  lassign $entry name net x y
  insert_buffer -buffer_cell $sram_cell -load_pins [get_pins "$name/clk"] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clksram_$name -net_name clksram_net_$name
  puts "$name clocked from [$net getName] through its own buffer"
}
estimate_parasitics -placement

# The sink clustering leaves a few flops 30 to 50 um from their leaf buffer
# (two hold_data flops 43 um off a BUFx8 that drives nine more). Placement
# parasitics give them about 40 ps at SS, but after global routing they saw
# 57 ps at TT against 60. Such flops get a buffer of their own beside them.
set far_cell BUFx4f_ASAP7_75t_L
set far_distance 30
set far_nets {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set names {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance * $dbu} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    lappend far_nets [list [$net getName] $names]
  }
}

set far 0
foreach entry $far_nets {
  lassign $entry net_name names
  set pins [lmap name $names { get_pins -quiet "$name/CLK" }]
  if {[llength [concat {*}$pins]] != [llength $names]} {
    error "clock_balance: clock pins of $net_name not found"
  }
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [[$block findInst $name] getLocation] flop_x flop_y
    set x [expr {$x + $flop_x / double($dbu) / [llength $names]}]
    set y [expr {$y + $flop_y / double($dbu) / [llength $names]}]
  }
  insert_buffer -buffer_cell $far_cell -load_pins $pins \
    -location [list $x $y] -buffer_name clkfar_$far -net_name clkfar_net_$far
  puts "[llength $names] flops of $net_name more than $far_distance um from its buffer, buffered"
  incr far
}
estimate_parasitics -placement
