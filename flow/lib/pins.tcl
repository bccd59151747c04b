# Pin placement along a block edge

# Bits of each named port, lowest bit first, in the order given.
proc port_bits {names} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend ports $base [list $bit $name]
    } else {
      dict lappend ports $name [list 0 $name]
    }
  }

  set bits {}
  foreach name $names {
    if {![dict exists $ports $name]} {
      error "port_bits: no port $name"
    }
    foreach entry [lsort -integer -index 0 [dict get $ports $name]] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# The vertical track of a layer nearest to x (um).
proc track_x {layer x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [$grid getGridX]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set best [expr {$origin + round(($x * $dbu - $origin) / double($step)) * $step}]
  return [expr {$best / double($dbu)}]
}

# Place pins on the north edge from x (um) eastward, one every pitch um.
proc place_north_pins {pins x pitch layer} {
  set block [ord::get_db_block]
  set top [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list [track_x $layer $x] $top] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}
