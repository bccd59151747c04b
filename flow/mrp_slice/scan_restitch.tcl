# Scan chains stitched again once the tree is built, one leaf clock net at a time

source [file join [file dirname [info script]] ../lib/scan.tcl]

# The chains from placement cross leaf nets at almost every link. A link
# between two leaf nets reads about 10 ps worse in hold than one within a
# net, since the derates part the two clock paths, so nearly every such
# link needed hold buffers (4,200 of them at FF). Here a chain walks every
# flop of one leaf net before the next, which leaves at most one link to
# repair for each of the 800 leaf nets.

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

# Split groups, sorted by centre x, into parts of about equal flop count.
proc split_groups {groups parts} {
  set groups [lsort -real -index 0 $groups]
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
proc chain_tail {port_name} {
  set load [[ord::get_db_block] findBTerm $port_name]
  set net [$load getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $load
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
}

set block [ord::get_db_block]
set by_net [dict create]
foreach flop [scan_flops] {
  dict lappend by_net [[[$flop findITerm CLK] getNet] getName] $flop
}
set groups {}
dict for {net flops} $by_net {
  lappend groups [concat [group_centre $flops] [list $flops]]
}
puts "Scan flops on [llength $groups] leaf clock nets"

# Chain 0 takes the western groups and chain 1 the eastern ones. Each walks
# four columns of groups, down the first and up the next, from the pins on
# the north edge and back to them.
set old_nets {}
foreach half [split_groups $groups 2] index {0 1} {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set pin_box [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]

  set flops {}
  set column_index 0
  foreach column [split_groups $half 4] {
    set direction [expr {$column_index % 2 ? "-increasing" : "-decreasing"}]
    foreach group [lsort -real $direction -index 1 $column] {
      set ordered [nearest_first [lindex $group 2] $x $y]
      lassign [instance_center [lindex $ordered end]] x y
      lappend flops {*}$ordered
    }
    incr column_index
  }

  # The chain may not end on a flop that drives a port or starts a synchronizer.
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
    if {[may_end_chain [lindex $flops $last]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan_restitch: no flop may end chain $index"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set previous [port_input_net $scan_in]
  set tail [chain_tail $scan_out]
  foreach flop $flops {
    set pin [$flop findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  lappend old_nets [$tail getNet]
  $tail disconnect

  # The last flop's output also feeds logic, so scan_out gets a buffer of its
  # own, as every other output port has.
  if {[string match *dbBTerm* $tail]} {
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
  puts "Scan chain $index restitched: [llength $flops] flops"
}

# Buffers that only fed the old links drive nothing now.
set removed 0
set nets $old_nets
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
puts "Scan restitch removed $removed buffers of the old links"
