# Clock tree helpers

source [file join [file dirname [info script]] nets.tcl]

# A clock net fed from the clock port through buffers alone, with no clock
# gate on the way.
proc is_free_running {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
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

# The free-running leaf clock net whose buffer lies nearest to a pin.
proc nearest_leaf_net {pin} {
  lassign [$pin getAvgXY] found x y
  set best NULL
  set best_distance inf
  foreach net [leaf_clock_nets] {
    lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance && [is_free_running $net]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "nearest_leaf_net: no free-running leaf clock net"
  }
  return $best
}
