# Keta-MRP top before the clock tree: clock gates split by the spread of their registers

# Each strip merge's winner gate clocks 16 registers that stand along the
# whole strip, up to 349 um apart, from a gate at the strip's west end. Below
# it the tree builder drove the gated net through four long-wire buffers and
# a tree of its own, 320 to 440 ps from the gate to the registers, and its
# latency balancing then added 244 delay buffers to every other branch to
# match: the column's registers were clocked about 1,100 ps after the clock
# pin, 18 to 25 delay buffers deep (top-route-15). A gate whose registers
# span more than TOP_GATE_SPAN um along the longer side of their box is
# therefore split: its registers are taken in order along that side into
# groups of at most that span, and each group gets a gate of its own at its
# centre, on the same clock, enable and test enable nets.
#
# The builder also balances the registers off any gate against the deepest
# tree below a gate, one of up to 137 registers, so that a gate's clock pin
# stood about 240 ps ahead of the registers that launch its enable
# (top-route-20). A group of more than TOP_GATE_SINKS registers is therefore
# split as well, into equal parts in order along its longer side, so that
# no gate needs more than one level of tree. The first group keeps the
# original gate. The gated function of every register is unchanged.

source [file join [file dirname [info script]] ../lib/nets.tcl]

proc gate_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [net_loads $net]
}

proc sink_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of sinks, in order along the axis, each within span dbu.
proc span_groups {sinks axis span} {
  set keyed [lmap iterm $sinks { list [lindex [sink_centre $iterm] $axis] $iterm }]
  set groups {}
  set group {}
  set start {}
  foreach entry [lsort -real -index 0 $keyed] {
    lassign $entry position iterm
    if {[llength $group] && $position - $start > $span} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set start $position
    }
    lappend group $iterm
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# Groups of at most count sinks, in equal parts in order along the longer
# side of their box.
proc count_groups {sinks count} {
  if {[llength $sinks] <= $count} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks { lindex [sink_centre $iterm] 0 }]
  set ys [lmap iterm $sinks { lindex [sink_centre $iterm] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $sinks { list [lindex [sink_centre $iterm] $axis] $iterm }]
  set ordered [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
  set parts [expr {int(ceil(double([llength $ordered]) / $count))}]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $ordered] / $parts}]
    set last [expr {($part + 1) * [llength $ordered] / $parts - 1}]
    lappend groups [lrange $ordered $first $last]
  }
  return $groups
}

proc group_location {group} {
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [sink_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set span [expr {round($::env(TOP_GATE_SPAN) * $micron)}]
set split 0
set added 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sinks [gate_sinks $gate]
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap iterm $sinks { lindex [sink_centre $iterm] 0 }]
  set ys [lmap iterm $sinks { lindex [sink_centre $iterm] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  if {max($width, $height) <= $span && [llength $sinks] <= $::env(TOP_GATE_SINKS)} {
    continue
  }
  set groups {}
  foreach group [span_groups $sinks $axis $span] {
    lappend groups {*}[count_groups $group $::env(TOP_GATE_SINKS)]
  }
  set index 0
  foreach group $groups {
    lassign [group_location $group] x y
    if {$index == 0} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gate getName]_split${index}_gclk"]
      $net setSigType CLOCK
      [$target findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
    $target setLocation $x $y
    $target setPlacementStatus PLACED
    incr index
  }
  puts [format "Clock gate %s: %d registers over %.1f um, split into %d gates" \
    [$gate getName] [llength $sinks] [expr {max($width, $height) / double($micron)}] [llength $groups]]
  incr split
}
puts "Clock gates split by spread or count: $split, with $added new gates"
