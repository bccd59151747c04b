# Insertion delay and spread of clk at each level and flat, and the registers on port paths
# against the top level's mean arrival. Sourced with the design, parasitics and SDC in place.
# Writes clock_report_file and sets top_mean, flat_mean, top_port_violators and slice_port_violators.

set clock_name clk
set port_window [sta::time_sta_ui 30e-12]
foreach name {unbudgeted held} {
  if {![info exists $name]} {
    set $name {}
  }
}

# Latency of a sink, midway between the early and late arrival of the
# rising edge, as the port budgets count it. An ideal clock has none, while
# the pins' arrivals still show the unbuffered net's delay.
set propagated [get_property [get_clocks $clock_name] is_propagated]
proc sink_latency {pin} {
  if {!$::propagated} {
    return 0.0
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread_line {label values {extra ""}} {
  if {![llength $values]} {
    return [format "%-12s %7d" $label 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%-12s %7d %8.1f %8.1f %8.1f %8.1f  %s" $label [llength $values] $low $mean $high [expr {$high - $low}] $extra]
}

# hardened instances, and the level of every pin below them
set blocks {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell is_hierarchical]} {
    lappend blocks [get_full_name $cell]
  }
}
set blocks [lsort -dictionary $blocks]
set design [current_design]

proc level_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {$head in $::blocks && [string first / $name] > 0 ? $head : $::design}]
}

# every sink of the clock
set latency {}
set by_level [dict create $design {}]
set sram_sinks {}
foreach block $blocks {
  dict set by_level $block {}
}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set name [get_full_name $pin]
  set value [sink_latency $pin]
  dict set latency $name $value
  dict lappend by_level [level_of $name] $value
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_sinks $name
  }
}
if {![dict size $latency]} {
  error "clock_report: $clock_name reaches no register"
}
set top_values [dict get $by_level $design]
if {![llength $top_values]} {
  error "clock_report: $clock_name reaches no register of $design itself"
}
set top_mean [expr {[tcl::mathop::+ {*}$top_values] / double([llength $top_values])}]
set flat_mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / double([dict size $latency])}]

set channel [open $clock_report_file w]
puts $channel "Clock $clock_name, latency midway between early and late arrival of the rising edge (ps)"
if {!$propagated} {
  puts $channel "The clock is ideal, so every latency below is 0 and nothing here is judged."
}
puts $channel ""
puts $channel [format "%-12s %7s %8s %8s %8s %8s  %s" level sinks min mean max spread "own tree"]
puts $channel [spread_line $design $top_values]

# Each block's own tree counts from the first cells on its clock net
# inside, which stand for its clock pin.
foreach block $blocks {
  set roots {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet "$block/$clock_name"]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend roots [sink_latency $pin]
    }
  }
  set values [dict get $by_level $block]
  if {![llength $roots] || ![llength $values]} {
    puts $channel [format "%-12s %7d  no clock root or no sinks" $block [llength $values]]
    continue
  }
  set root [tcl::mathfunc::min {*}$roots]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $channel [spread_line $block $values [format "pin %.1f, insertion %.1f, mean %+.1f from the top's" \
    $root [expr {$mean - $root}] [expr {$mean - $top_mean}]]]
}
puts $channel [spread_line flat [dict values $latency]]

# SRAM clock pins against the mean of their own level
if {[llength $sram_sinks]} {
  puts $channel ""
  puts $channel "SRAM clock pins"
  foreach name $sram_sinks {
    set values [dict get $by_level [level_of $name]]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set value [dict get $latency $name]
    puts $channel [format "  %-48s %8.1f  %+6.1f from its level's mean" $name $value [expr {$value - $mean}]]
  }
}

# Registers on port paths, against the top's mean: those of the top's ports
# and those of each block's ports. A register counts as a slice's when it
# lies inside one, whichever port it serves.
proc unbudgeted {port} {
  foreach pattern $::unbudgeted {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}

proc registers_near {pins direction} {
  if {![llength $pins]} {
    return {}
  }
  if {$direction eq "input"} {
    set found [get_fanout -from $pins -endpoints_only -flat]
  } else {
    set found [get_fanin -to $pins -startpoints_only -flat]
  }
  set registers {}
  foreach pin $found {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    foreach clock_pin $clock_pins {
      set name [get_full_name $clock_pin]
      if {[dict exists $::latency $name]} {
        dict set registers $name 1
      }
    }
  }
  return [dict keys $registers]
}

set port_groups [dict create]
set top_inputs {}
set top_outputs {}
foreach port [all_inputs -no_clocks] {
  if {![unbudgeted [get_name $port]] && ![dict exists $held [get_name $port]]} {
    lappend top_inputs [sta::get_port_pin $port]
  }
}
foreach port [all_outputs] {
  if {![unbudgeted [get_name $port]]} {
    lappend top_outputs [sta::get_port_pin $port]
  }
}
dict set port_groups $design [concat [registers_near $top_inputs input] [registers_near $top_outputs output]]

foreach block $blocks {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $block]] {
    set port [get_name $pin]
    if {$port eq $clock_name || [unbudgeted $port] || [dict exists $held $block/$port]} {
      continue
    }
    set direction [get_property $pin direction]
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet "$block/$port"]] {
      if {[get_property $leaf is_hierarchical]} {
        continue
      }
      if {$direction eq "input" && [get_property $leaf direction] eq "input"} {
        lappend inputs $leaf
      } elseif {$direction eq "output" && [get_property $leaf direction] eq "output"} {
        lappend outputs $leaf
      }
    }
  }
  dict set port_groups $block [concat [registers_near $inputs input] [registers_near $outputs output]]
}

puts $channel ""
puts $channel [format "Registers on port paths against the top's mean arrival of %.1f ps, window +-%.1f ps" $top_mean $port_window]
puts $channel [format "%-12s %9s %8s %8s %10s" level registers earliest latest "outside"]
set top_port_violators 0
set slice_port_violators 0
set outside_lines {}
dict for {level names} $port_groups {
  set names [lsort -unique $names]
  set offsets [lmap name $names {expr {[dict get $latency $name] - $top_mean}}]
  set outside 0
  foreach name $names offset $offsets {
    if {abs($offset) <= $port_window} {
      continue
    }
    incr outside
    lappend outside_lines [format "  %-64s %+8.1f" $name $offset]
    if {[level_of $name] eq $design} {
      incr top_port_violators
    } else {
      incr slice_port_violators
    }
  }
  if {[llength $offsets]} {
    puts $channel [format "%-12s %9d %+8.1f %+8.1f %10d" $level [llength $names] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $outside]
  } else {
    puts $channel [format "%-12s %9d" $level 0]
  }
}
if {[llength $outside_lines]} {
  puts $channel ""
  puts $channel "Outside the window"
  puts $channel [join $outside_lines \n]
}
close $channel

if {$propagated} {
  report_clock_skew -setup -digits 1 >> $clock_report_file
  report_clock_skew -hold -digits 1 >> $clock_report_file
}
