# Flat timing of keta_mrp with every slice instance in context, one mode and one corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set block mrp_slice
set slice_count 8

file mkdir $reports
set summary [open $reports/summary.txt w]
set failures {}

proc note {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc fail {what} {
  lappend ::failures $what
  note "FAIL  $what"
}

# A property in the session's time unit, or "" where the pin has no
# arrival or no constraint.
proc timing_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# inputs
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SDC} {
  if {![file readable $::env($name)]} {
    error "flat_timing: $name ($::env($name)) is missing"
  }
}
if {![info exists ::env(FLAT_LIBS)] || ![llength $::env(FLAT_LIBS)]} {
  error "flat_timing: no Liberty files in FLAT_LIBS"
}
set missing {}
foreach name {FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
  if {![file readable $::env($name)]} {
    lappend missing $::env($name)
  }
}
if {[llength $missing] && !$trial} {
  error "flat_timing: no parasitics at [join $missing {, }]; FLAT_TRIAL=1 runs a placement-only trial without them"
}

note "keta_mrp flat, mode $mode, corner $corner"
if {$trial} {
  note "TRIAL: placement-only netlists, no parasitics, ideal clocks. No figure of this run is a sign-off figure."
}

# libraries of the corner
suppress_msg 1212
foreach path $::env(FLAT_LIBS) {
  read_liberty $path
}

# both levels, linked flat
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design keta_mrp

set slices [get_cells -quiet -filter "ref_name == $block" *]
set slice_names [lsort -dictionary [lmap slice $slices {get_full_name $slice}]]
if {[llength $slices] != $slice_count} {
  error "flat_timing: [llength $slices] instances of $block at the top, expected $slice_count"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    error "flat_timing: [get_full_name $slice] is not linked to the netlist of $block"
  }
}

# Cells with no Liberty become black boxes. Tap cells have no signal pins
# and are counted; any other black box stops the run.
set physical {}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  } else {
    dict incr physical [get_property $cell ref_name]
  }
}
if {[llength $unlinked]} {
  error "flat_timing: [llength $unlinked] instances without a Liberty cell, first [lrange $unlinked 0 4]"
}
note "linked: $slice_count instances of $block ([join $slice_names { }]), [llength [get_cells -hierarchical *]] instances in all"
dict for {name count} $physical {
  note "  $count physical-only $name without timing"
}

# parasitics, the slice's once for each instance
if {!$trial} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach name $slice_names {
    read_spef -path $name $::env(FLAT_SLICE_SPEF)
  }
  set ::clock_tree_built 1
}

# The top's constraints. Their derates on the slice's Liberty match no
# cell here, because the slice is timed from its own netlist, so its SRAM
# takes the slice's 10% for a typical-only view.
read_sdc $::env(FLAT_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Pins that the mode holds by case analysis, noted before the workaround
# below frees scan_en: the top's inputs and the slices' pins by their
# first loads inside.
set held {}
foreach port [all_inputs] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    dict set held [get_name $port] 1
  }
}
foreach name $slice_names {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set port [get_name $pin]
    set loads [get_pins -quiet -of_objects [get_nets -quiet "$name/$port"]]
    if {[get_property $pin direction] eq "input" && [llength $loads] && [sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}} {
      dict set held $name/$port 1
    }
  }
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift. There scan_en is held at the
# scan flops' SE pins instead, and the gates' SE stays free to pass the clock.
# The mode still holds the port still, so the gates' checks on SE are off.
set scan_enable [sta::get_port_pin [get_ports scan_en]]
if {[sta::pin_sim_logic_value $scan_enable] eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flop_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $scan_flop_enables
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_disable_timing -from CLK -to SE $clock_gates
  note "scan_en held at the SE pins of [llength $scan_flop_enables] scan flops, not at the SE pins of [llength $clock_gates] clock gates"
}

# Every loaded net annotated. A port that drives nothing has no net in the
# SPEF and is counted apart.
proc has_loads {driver} {
  if {[get_property $driver is_port]} {
    set net [[$driver term] net]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  return [expr {$net ne "" && $net ne "NULL" && [llength [sta::net_load_pins $net]] > 0}]
}

if {!$trial} {
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set annotation [open $reports/annotation.rpt]
  set counts {}
  set kind ""
  set loaded {}
  set unloaded 0
  while {[gets $annotation line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {$driver eq "" && [get_ports -quiet $name] ne ""} {
        set driver [sta::get_port_pin [get_ports $name]]
      }
      if {$driver eq ""} {
        fail "no pin or port $name, listed in $reports/annotation.rpt"
      } elseif {[has_loads $driver]} {
        lappend loaded "$name ($kind)"
      } else {
        incr unloaded
      }
    } elseif {[string trim $line] ne ""} {
      fail "unparsed line in $reports/annotation.rpt: $line"
    }
  }
  close $annotation
  foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counts $kind]} {
      fail "no count of $kind drivers in $reports/annotation.rpt"
    }
  }
  note "parasitics: [llength $loaded] loaded drivers without them, $unloaded drivers of no load"
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets without parasitics, first [lrange $loaded 0 4] ($reports/annotation.rpt)"
  }
}

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set listing [open $reports/unconstrained.rpt]
set unconstrained 0
set listed 0
while {[gets $listing line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^  \S+$} $line]} {
    incr listed
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in $reports/unconstrained.rpt: $line"
  }
}
close $listing
if {$listed != $unconstrained} {
  fail "$reports/unconstrained.rpt counts $unconstrained unconstrained endpoints and lists $listed"
}
if {$unconstrained > 0} {
  fail "$unconstrained unconstrained endpoints ($reports/unconstrained.rpt)"
}

# worst paths by where they run
set slice_pins [lmap name $slice_names {string cat $name/*}]
group_path -name into_slices -through [get_pins -filter "direction == input" $slice_pins]
group_path -name from_slices -through [get_pins -filter "direction == output" $slice_pins]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/hold.rpt

# slack figures
report_worst_slack -max -digits 1 > $reports/slack.rpt
report_worst_slack -min -digits 1 >> $reports/slack.rpt
report_tns -max -digits 1 >> $reports/slack.rpt
report_tns -min -digits 1 >> $reports/slack.rpt
set figures {}
set listing [open $reports/slack.rpt]
while {[gets $listing line] >= 0} {
  if {[regexp {^(worst slack|tns) (max|min) (-?[0-9.]+)$} $line -> kind side value]} {
    dict set figures "$kind $side" $value
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in $reports/slack.rpt: $line"
  }
}
close $listing
foreach key {{worst slack max} {worst slack min} {tns max} {tns min}} {
  if {![dict exists $figures $key]} {
    fail "no $key in $reports/slack.rpt"
    dict set figures $key ""
  }
}
note [format "setup: worst slack %s ps, TNS %s ps" [dict get $figures {worst slack max}] [dict get $figures {tns max}]]
note [format "hold:  worst slack %s ps, TNS %s ps" [dict get $figures {worst slack min}] [dict get $figures {tns min}]]
foreach {key what} {{worst slack max} setup {worst slack min} hold} {
  set value [dict get $figures $key]
  if {$value ne "" && $value < 0} {
    fail "$what misses by [expr {-$value}] ps"
  }
}

# The top's scan ports carry only a one-period bound in the functional
# mode, where scan_en holds every chain still, so the slices' scan pins
# have no budget to meet there.
set unbudgeted [expr {$mode eq "func" ? {scan_in* scan_out*} : {}}]

# Clock arrival at each level and flat. The slices' port budgets count from
# the mean over the top's own registers, while the SDC's at_mean_arrival
# takes every register here. The top's own port registers are reported
# only, because sign-off judges them at the top level.
set clock_report_file $reports/clock.rpt
source [file join [file dirname [info script]] clock_report.tcl]
note [format "clock: mean arrival %.1f ps at the top's registers, %.1f ps over all; %d top and %d slice registers on port paths outside +-%.0f ps" \
  $top_mean $flat_mean $top_port_violators $slice_port_violators $port_window]
if {$slice_port_violators} {
  fail [format "%d slice registers on port paths lie more than %.0f ps from the top's mean (%s)" \
    $slice_port_violators $port_window $clock_report_file]
}

# Slice port budgets, one set for all instances (slice_budgets.py)
lassign $::env(FLAT_BUDGETS) input_min input_max output_min output_max hold_uncertainty setup_uncertainty
foreach name {input_min input_max output_min output_max hold_uncertainty setup_uncertainty} {
  set $name [sta::time_sta_ui [expr {[set $name] * 1e-9}]]
}
set period [get_property [get_clocks clk] period]

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc extreme {function values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[llength $values] ? [tcl::mathfunc::$function {*}$values] : ""}]
}

# Margins in ps, positive when met. In: max = mean + budget - latest arrival at the slice's first loads, min = earliest arrival at the top's driver - mean - budget.
# Out: max = setup required time at the slice's driver - (mean + period - setup uncertainty - budget), min = mean - budget + hold uncertainty - latest hold required time at the top's loads.
set budget_file $reports/budgets.rpt
set channel [open $budget_file w]
puts $channel "Slice port budgets in context, mode $mode, corner $corner (ps; the top's mean clock arrival is [format %.1f $top_mean] ps)"
puts $channel [format "Budgets: input %.1f to %.1f, output %.1f to %.1f, period %.1f, uncertainty %.1f setup and %.1f hold" \
  $input_min $input_max $output_min $output_max $period $setup_uncertainty $hold_uncertainty]
set all_checks {{input max} {input min} {output max} {output min}}
set violations 0
foreach name $slice_names {
  set worst {}
  set constant {}
  set exempt {}
  set unclocked {}
  set checked 0
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set port [get_name $pin]
    if {$port eq "clk"} {
      continue
    }
    if {[unbudgeted $port]} {
      lappend exempt $port
      continue
    }
    if {[dict exists $held $name/$port]} {
      lappend constant $port
      continue
    }
    set inner [get_nets -quiet "$name/$port"]
    set outer [get_nets -quiet -of_objects $pin]
    if {$inner eq "" || $outer eq ""} {
      lappend unclocked $port
      continue
    }

    if {[get_property $pin direction] eq "input"} {
      set loads [leaf_pins $inner input]
      set drivers [concat [leaf_pins $outer output] \
        [lmap top_port [get_ports -quiet -filter "direction == input" -of_objects $outer] {sta::get_port_pin $top_port}]]
      set latest [extreme max [concat {*}[lmap load $loads {list [timing_value $load arrival_max_rise] [timing_value $load arrival_max_fall]}]]]
      set earliest [extreme min [concat {*}[lmap driver $drivers {list [timing_value $driver arrival_min_rise] [timing_value $driver arrival_min_fall]}]]]
      set margins [dict create \
        {input max} [expr {$latest eq "" ? "" : $top_mean + $input_max - $latest}] \
        {input min} [expr {$earliest eq "" ? "" : $earliest - $top_mean - $input_min}]]
    } else {
      set drivers [leaf_pins $inner output]
      set loads [concat [leaf_pins $outer input] \
        [lmap top_port [get_ports -quiet -filter "direction == output" -of_objects $outer] {sta::get_port_pin $top_port}]]
      set setup_required {}
      foreach driver $drivers {
        foreach edge {rise fall} {
          set arrival [timing_value $driver arrival_max_$edge]
          set slack [timing_value $driver slack_max_$edge]
          if {$arrival ne "" && $slack ne ""} {
            lappend setup_required [expr {$arrival + $slack}]
          }
        }
      }
      set hold_required {}
      foreach load $loads {
        foreach edge {rise fall} {
          set arrival [timing_value $load arrival_min_$edge]
          set slack [timing_value $load slack_min_$edge]
          if {$arrival ne "" && $slack ne ""} {
            lappend hold_required [expr {$arrival - $slack}]
          }
        }
      }
      set setup_required [extreme min $setup_required]
      set hold_required [extreme max $hold_required]
      set margins [dict create \
        {output max} [expr {$setup_required eq "" ? "" : $setup_required - ($top_mean + $period - $setup_uncertainty - $output_max)}] \
        {output min} [expr {$hold_required eq "" ? "" : $top_mean - $output_min + $hold_uncertainty - $hold_required}]]
    }

    if {[lsearch -exact [dict values $margins] ""] >= 0} {
      lappend unclocked $port
    }
    dict for {check margin} $margins {
      if {$margin eq ""} {
        continue
      }
      incr checked
      if {![dict exists $worst $check] || $margin < [lindex [dict get $worst $check] 1]} {
        dict set worst $check [list $port $margin]
      }
    }
  }

  puts $channel ""
  puts $channel [format "%-10s %-12s %-24s %10s" $name check "worst port" margin]
  set instance_violations 0
  foreach check $all_checks {
    if {![dict exists $worst $check]} {
      puts $channel [format "%-10s %-12s %-24s %10s" "" $check "none timed" -]
      incr instance_violations
      continue
    }
    lassign [dict get $worst $check] port margin
    puts $channel [format "%-10s %-12s %-24s %10.1f%s" "" $check $port $margin [expr {$margin < 0 ? "  VIOLATED" : ""}]]
    if {$margin < 0} {
      incr instance_violations
    }
  }
  puts $channel "  $checked checks; constant: [llength $constant] ([join [lrange $constant 0 7] { }]); no budget in $mode: [llength $exempt] ([join [lrange $exempt 0 7] { }]); not timed on one side: [llength $unclocked] ([join [lrange $unclocked 0 7] { }])"
  set margins_line {}
  foreach check $all_checks {
    lappend margins_line [expr {[dict exists $worst $check] ? [format %.1f [lindex [dict get $worst $check] 1]] : "-"}]
  }
  note [format "budgets %-9s in max %8s  in min %8s  out max %8s  out min %8s  %s" $name {*}$margins_line \
    [expr {$instance_violations ? "VIOLATED" : "met"}]]
  incr violations $instance_violations
}
close $channel
if {$violations} {
  fail "$violations slice budget checks violated or not timed ($budget_file)"
}

# verdict
if {$trial} {
  note "TRIAL: no parasitics, ideal clocks"
}
if {[llength $failures]} {
  note "flat_timing $mode $corner: [llength $failures] failed"
  close $summary
  exit 1
}
note "flat_timing $mode $corner: pass"
close $summary
exit 0
