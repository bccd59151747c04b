# Scan flops and chains on the database

source [file join [file dirname [info script]] nets.tcl]

# Swap every plain rising-edge flop for the scan flop of the same drive and
# threshold. The scan flop takes the old instance's name, so registers keep
# their names for equivalence. Its scan enable goes to the given net now, and
# its scan input is left for stitching.
proc swap_scan_flops {enable_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_name]
  if {$enable eq "NULL"} {
    error "swap_scan_flops: no net $enable_name"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk back from a clock pin through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by the clock port that drives them. A flop behind any other
# port is an error.
proc scan_flops_by_clock {ports} {
  set domains [dict create]
  foreach port $ports {
    dict set domains $port {}
  }
  foreach flop [scan_flops] {
    set port [clock_port [$flop findITerm CLK]]
    if {$port ni $ports} {
      error "[$flop getName] is clocked from '$port'"
    }
    dict lappend domains $port $flop
  }
  return $domains
}

# Split flops by x into equal groups, one per chain, west to east.
proc split_by_x {flops groups} {
  set sorted [lsort -integer -index 0 [lmap flop $flops { list [lindex [instance_center $flop] 0] $flop }]]
  set result {}
  set count [llength $sorted]
  for {set i 0} {$i < $groups} {incr i} {
    set first [expr {$i * $count / $groups}]
    set last [expr {($i + 1) * $count / $groups - 1}]
    lappend result [lmap entry [lrange $sorted $first $last] { lindex $entry 1 }]
  }
  return $result
}

# Order flops in vertical columns, down the first, up the next and so on.
# With an even number of columns the walk starts and ends at the top edge.
proc order_by_columns {flops columns} {
  set order {}
  set index 0
  foreach column [split_by_x $flops $columns] {
    set placed [lmap flop $column { list [lindex [instance_center $flop] 1] $flop }]
    set direction [expr {$index % 2 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 0 $placed] {
      lappend order [lindex $entry 1]
    }
    incr index
  }
  return $order
}

# Net behind an input port's buffers, where the scan input is taken.
proc port_input_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while 1 {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Drive an output port from a net in place of its tie cell, keeping the
# port's buffers. Only the port's own branch moves: a tie or buffer that
# also feeds other constant inputs keeps them.
proc drive_port_from {port_name source} {
  set block [ord::get_db_block]
  set load [$block findBTerm $port_name]
  set net [$load getNet]
  set branch $load
  set own 1
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "drive_port_from: $port_name has no driver"
    }
    set inst [$driver getInst]
    if {$own && ![only_load $net]} {
      set own 0
    }
    if {[is_buffer $inst]} {
      set load [$inst findITerm A]
      if {$own} {
        set branch $load
      }
      set net [$load getNet]
      continue
    }
    if {![is_tie $inst]} {
      error "drive_port_from: $port_name is driven by [$inst getName], not by a tie cell"
    }
    break
  }

  set net [$branch getNet]
  $branch disconnect
  $branch connect $source

  # buffers and tie cell left driving nothing
  while {[llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set next [[$inst findITerm A] getNet]
    } elseif {[is_tie $inst]} {
      set next ""
    } else {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$next eq ""} {
      break
    }
    set net $next
  }
}

# A flop may end a chain if its output reaches no port and it is not the
# first stage of a synchronizer.
proc may_end_chain {flop} {
  if {[string match *first_stage* [$flop getName]]} {
    return 0
  }
  return [expr {[llength [[[$flop findITerm QN] getNet] getBTerms]] == 0}]
}

# The last flop that may end a chain is moved to its end.
proc with_chain_end {flops scan_out} {
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    if {[may_end_chain [lindex $flops $i]]} {
      break
    }
  }
  if {$i < 0} {
    error "no flop may end the chain at $scan_out"
  }
  return [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
}

# Connect an ordered list of scan flops between two ports.
proc stitch_chain {flops scan_in scan_out} {
  set flops [with_chain_end $flops $scan_out]

  set previous [port_input_net $scan_in]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  drive_port_from $scan_out $previous
  return [llength $flops]
}

# Restitching after the clock tree. A group is {x y flops}: the flops of one
# leaf clock net and their centre.
proc group_centre {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [instance_center $flop] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

proc leaf_net_groups {flops} {
  set by_net [dict create]
  foreach flop $flops {
    dict lappend by_net [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for {net members} $by_net {
    lappend groups [concat [group_centre $members] [list $members]]
  }
  return $groups
}

# Split groups, sorted by centre x (axis 0) or y (axis 1), into parts of
# about equal flop count.
proc split_groups {groups parts {axis 0}} {
  set groups [lsort -real -index $axis $groups]
  set total [tcl::mathop::+ {*}[lmap group $groups { llength [lindex $group 2] }]]
  set result {}
  set part {}
  set count 0
  foreach group $groups {
    lappend part $group
    incr count [llength [lindex $group 2]]
    if {[llength $result] < $parts - 1 && $count >= $total * ([llength $result] + 1) / $parts} {
      lappend result $part
      set part {}
    }
  }
  lappend result $part
  return $result
}

# Flops of one group, each next the nearest to the last.
proc nearest_first {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      lassign [instance_center $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign [instance_center $flop] x y
  }
  return $order
}

# The bterm or buffer input that hangs on the net of the chain's last flop.
# The walk stops below a buffer that drives anything besides the way to the
# port. Repair can put such a buffer between the last flop and its logic,
# and moving its input to the new last flop fed that logic from the wrong
# register (99 registers of top-route-6 differed from synthesis).
proc chain_tail {port_name} {
  set load [[ord::get_db_block] findBTerm $port_name]
  set net [$load getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || ![only_load $net]} {
      return $load
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
}

# Connect an ordered list of stitched flops between two ports again, and
# return the nets of the old links.
proc restitch_chain {flops scan_in scan_out} {
  set flops [with_chain_end $flops $scan_out]

  set block [ord::get_db_block]
  set previous [port_input_net $scan_in]
  set tail [chain_tail $scan_out]
  set old_nets {}
  foreach flop $flops {
    set pin [$flop findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set tail_net [$tail getNet]
  lappend old_nets $tail_net
  $tail disconnect

  # A port's old net that keeps logic loads would still carry the port's
  # name, and the written netlist would then join those loads to the port
  # (u_slice4 to u_slice7 took scan_out[18] for slot_seq[1] in top-route-7).
  if {[string match *dbBTerm* $tail] && [llength [net_loads $tail_net]] > 0} {
    $tail_net rename "[regsub -all {\W} $scan_out _]logic"
  }

  # The last flop's output also feeds logic, so a port without a buffer of
  # its own gets one.
  if {[string match *dbBTerm* $tail]} {
    set index [regsub -all {\D} $scan_out ""]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$index]
    set buffer_net [odb::dbNet_create $block scan_out_buffer_net_$index]
    set pin_box [[lindex [$tail getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $buffer_net
    $tail connect $buffer_net
  } else {
    $tail connect $previous
  }
  return $old_nets
}

# Buffers that only fed the old links drive nothing now.
proc remove_dead_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net [lsort -unique $nets] {
      if {[llength [net_loads $net]] || [llength [$net getBTerms]]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        continue
      }
      set inst [$driver getInst]
      lappend next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set nets $next
  }
  return $removed
}
