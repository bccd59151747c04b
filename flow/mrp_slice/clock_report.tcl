# Clock arrival at every flop and SRAM clock pin, at the one corner loaded.
# Sourced with the design, parasitics and SDC in place; appends to the file
# named by clock_report_file.

source [file join [file dirname [info script]] ../lib/clock.tcl]

proc arrival_summary {label values} {
  if {![llength $values]} {
    return [format "%-20s     0" $label]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-20s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
    $label [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# late arrival at each sink, by kind
set arrivals [dict create free {} gated {} sram {}]
set sram_lines {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFF)} $master]} {
    set iterm [$inst findITerm CLK]
  } elseif {$master eq "fakeram_256x128"} {
    set iterm [$inst findITerm clk]
  } else {
    continue
  }

  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock_report: [$inst getName] has no clock net"
  }
  set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_report: no clock arrival at [$inst getName]"
  }

  if {$master eq "fakeram_256x128"} {
    dict lappend arrivals sram $arrival
    lappend sram_lines [list [$inst getName] $arrival [$net getName]]
  } elseif {[is_free_running $net]} {
    dict lappend arrivals free $arrival
  } else {
    dict lappend arrivals gated $arrival
  }
}

set all [concat {*}[dict values $arrivals]]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]

# Skew here is the spread of late arrivals over every sink, SRAMs included.
# report_clock_skew below gives the worst launch and capture pair instead.
set channel [open $clock_report_file a]
puts $channel "Clock arrival (late, rising edge) at the $::env(CORNERS) corner"
puts $channel [arrival_summary "every sink" $all]
puts $channel [arrival_summary "every flop" [concat [dict get $arrivals free] [dict get $arrivals gated]]]
puts $channel [arrival_summary "free-running flops" [dict get $arrivals free]]
puts $channel [arrival_summary "gated flops" [dict get $arrivals gated]]
puts $channel [arrival_summary "SRAM clock pins" [dict get $arrivals sram]]
foreach line $sram_lines {
  lassign $line name arrival net
  puts $channel [format "  %-16s %6.1f ps, %+5.1f from the mean, on %s" $name $arrival [expr {$arrival - $mean}] $net]
}
puts $channel [format "insertion delay %.1f ps (mean), skew %.1f ps" $mean $skew]
puts $channel ""
close $channel

report_clock_skew -setup -digits 1 >> $clock_report_file
report_clock_skew -hold -digits 1 >> $clock_report_file
