# Keta-MRP top: a tap cell at the west end of each trunk slot row
#
# The slot rows (trunk_slots.tcl) come after the tap cells, so each gets a
# tap of its own: without them signoff's placement and LVS checks found the
# four slots' wells with no tap (top-route-27). The floorplan places them as
# it cuts the slots; on a database of an earlier floorplan, such as a routed
# one, the missing taps are placed here. The tap has only its supply rails
# on M1, so it needs no routing. A cell in its place stops the script.

proc slot_tap_master {} {
  set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  if {$master eq "NULL"} {
    utl::error FLW 62 "no tap cell $::env(TAP_CELL_NAME)"
  }
  return $master
}

proc place_slot_taps {} {
  set block [ord::get_db_block]
  set tap_master [slot_tap_master]
  set placed 0
  foreach row [$block getRows] {
    set row_name [$row getName]
    if {![regexp {^trunk_slot_(\d+_\d+)$} $row_name -> suffix]} {
      continue
    }
    set name trunk_slot_tap_$suffix
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    lassign [$row getOrigin] x y
    set x1 [expr {$x + [$tap_master getWidth]}]
    set y1 [expr {$y + [$tap_master getHeight]}]
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
        utl::error FLW 63 "[$inst getName] stands where $name goes"
      }
    }
    set tap [odb::dbInst_create $block $tap_master $name]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
    incr placed
  }
  return $placed
}
