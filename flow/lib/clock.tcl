# Clock tree helpers

source [file join [file dirname [info script]] nets.tcl]

# The clock port that feeds a net through buffers alone, with no clock gate
# on the way, or "".
proc free_running_port {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc is_free_running {net} {
  return [expr {[free_running_port $net] ne ""}]
}

# Nets that drive register clock pins straight from a buffer of the tree.
proc leaf_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    foreach iterm [net_loads $net] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# The free-running leaf clock net whose buffer lies nearest to a pin, from
# the given clock port if one is named.
proc nearest_leaf_net {pin {port ""}} {
  lassign [$pin getAvgXY] found x y
  set best NULL
  set best_distance inf
  foreach net [leaf_clock_nets] {
    lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set source [free_running_port $net]
    if {$source ne "" && ($port eq "" || $source eq $port)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "nearest_leaf_net: no free-running leaf clock net"
  }
  return $best
}

# One clock_tree_path arc (min or max, rising) of a pin in a Liberty view
proc clock_tree_path {liberty pin_name kind} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start -1
  foreach form [list "pin(\"$pin_name\")" "pin($pin_name)" "pin (\"$pin_name\")" "pin ($pin_name)"] {
    if {[set start [string first $form $text]] >= 0} {
      break
    }
  }
  set arc [expr {$start < 0 ? -1 : [string first "${kind}_clock_tree_path" $text $start]}]
  set next_pin [expr {$start < 0 ? -1 : [string first "pin(" $text [expr {$start + 1}]]}]
  if {$arc < 0 || ($next_pin >= 0 && $arc > $next_pin)
      || ![regexp -start $arc {cell_rise[^\{]*\{\s*values\(\s*"([-0-9.eE+]+)"} $text -> value]} {
    error "clock_tree_path: no ${kind}_clock_tree_path on $pin_name in $liberty"
  }
  return $value
}

# A hardened block's insertion delay behind a clock pin, midway between its
# earliest and latest register. A view written with an ideal clock has an
# early path of 0 and arcs that assume no insertion at all, so it gets 0.
proc block_insertion {liberty pin_name} {
  set early [clock_tree_path $liberty $pin_name min]
  set late [clock_tree_path $liberty $pin_name max]
  if {$early == 0} {
    return 0.0
  }
  return [expr {($early + $late) / 2.0}]
}
