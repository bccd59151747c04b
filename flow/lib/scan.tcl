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
# port's buffers.
proc drive_port_from {port_name source} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "drive_port_from: $port_name has no driver"
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![is_tie $inst]} {
      error "drive_port_from: $port_name is driven by [$inst getName], not by a tie cell"
    }
    break
  }

  set loads [net_loads $net]
  foreach bterm [$net getBTerms] {
    $bterm connect $source
  }
  foreach iterm $loads {
    $iterm connect $source
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# A flop may end a chain if its output reaches no port and it is not the
# first stage of a synchronizer.
proc may_end_chain {flop} {
  if {[string match *first_stage* [$flop getName]]} {
    return 0
  }
  return [expr {[llength [[[$flop findITerm QN] getNet] getBTerms]] == 0}]
}

# Connect an ordered list of scan flops between two ports. A flop that may
# not end the chain is moved off the end.
proc stitch_chain {flops scan_in scan_out} {
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    if {[may_end_chain [lindex $flops $i]]} {
      break
    }
  }
  if {$i < 0} {
    error "stitch_chain: no flop may end the chain at $scan_out"
  }
  set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]

  set previous [port_input_net $scan_in]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  drive_port_from $scan_out $previous
  return [llength $flops]
}
