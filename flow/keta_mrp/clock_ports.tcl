# Keta-MRP top clock tree: output registers behind small clock gates moved onto the top's mean

# A clock gate with a few registers has a short tree below it. The spill
# streamer's word banks, which drive spill_data, were clocked 33 to 42 ps
# before the top's mean arrival after the tree of top-route-7, outside the
# window of 30 ps for port registers. Each clock gate whose output
# registers arrive more than 20 ps early gets delay buffers at its clock
# input until they are within 10 ps of the mean.

source [file join [file dirname [info script]] ../lib/nets.tcl]

global gate_output_pins

set block [ord::get_db_block]
set port_delay_cell BUFx2_ASAP7_75t_L

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the top's own registers, slices aside
proc top_mean {} {
  set values {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "mrp_slice"} {
      lappend values [arrival $pin]
    }
  }
  return [mean $values]
}

# The clock gate above a register, through the tree's buffers, or NULL.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return $source
    }
    if {![is_buffer $source]} {
      return NULL
    }
    set net [[$source findITerm A] getNet]
  }
  return NULL
}

# registers that drive an output port, by clock gate
set gate_output_pins [dict create]
set outputs [lmap port [all_outputs] { sta::get_port_pin $port }]
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "mrp_slice"} {
    continue
  }
  set gate [clock_gate_of [sta::sta_to_db_inst $cell]]
  if {$gate ne "NULL"} {
    dict lappend gate_output_pins [$gate getName] [get_pins [get_full_name $cell]/CLK]
  }
}

set target [top_mean]
set moved 0
set added 0
dict for {gate pins} $gate_output_pins {
  set pins [lsort -unique $pins]
  set before [mean [lmap pin $pins { arrival $pin }]]
  if {$target - $before <= 20.0} {
    continue
  }
  set location [[$block findInst $gate] getLocation]
  set micron [$block getDbUnitsPerMicron]
  set location [list [expr {double([lindex $location 0]) / $micron}] [expr {double([lindex $location 1]) / $micron}]]
  set count 0
  while {$target - [mean [lmap pin $pins { arrival $pin }]] > 10.0 && $count < 8} {
    insert_buffer -buffer_cell $port_delay_cell -load_pins [get_pins $gate/CLK] -location $location \
      -buffer_name clkport_$added -net_name clkport_net_$added
    estimate_parasitics -placement
    incr count
    incr added
  }
  puts [format "Clock gate %s: %d output registers from %+.1f to %+.1f ps of the top's mean, %d delay buffers" \
    $gate [llength $pins] [expr {$before - $target}] [expr {[mean [lmap pin $pins { arrival $pin }]] - $target}] $count]
  incr moved
}
puts "Output register gates moved onto the top's mean: $moved, with $added delay buffers"
