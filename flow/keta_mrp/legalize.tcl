# Keta-MRP top before detailed placement: cells off the slice array, regions removed

# Repair buffers on nets that cross the slice array land over the slices,
# where there are no rows, often further from a row than the legalizer
# searches. Each such cell is moved to the nearest edge of the array first:
# west into the west column, or north or south into a strip.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo [expr {round($::env(TOP_SEAM) / 2.0 * $micron)}]

set west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mrp_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {$west eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west south east north
  }
  set west [expr {min($west, [$box xMin] - $halo)}]
  set south [expr {min($south, [$box yMin] - $halo)}]
  set east [expr {max($east, [$box xMax] + $halo)}]
  set north [expr {max($north, [$box yMax] + $halo)}]
}

# The clock trunk's repeater slots in the middle seam are rows of their own
# (trunk_slots.tcl), and a cell in one stays there.
set slot_boxes {}
foreach row [$block getRows] {
  if {[string match trunk_slot_* [$row getName]]} {
    set box [$row getBBox]
    lappend slot_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc in_slot {x y width height slot_boxes} {
  foreach box $slot_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x + $width <= $x1 && $y + $height > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  if {$x + $width <= $west || $x >= $east || $y + $height <= $south || $y >= $north} {
    continue
  }
  if {[in_slot $x $y $width $height $slot_boxes]} {
    continue
  }
  set to_west [expr {$x + $width - $west}]
  set to_south [expr {$y + $height - $south}]
  set to_north [expr {$north - $y}]
  if {$to_west <= $to_south && $to_west <= $to_north} {
    $inst setLocation [expr {$west - $width}] $y
  } elseif {$to_south <= $to_north} {
    $inst setLocation $x [expr {$south - $height}]
  } else {
    $inst setLocation $x $north
  }
  incr moved
}
utl::info FLW 30 "moved $moved cells off the slice array"

# The regions serve global placement only (regions.tcl). In the detailed
# placer they cost more than they hold: with the strips' regions added it
# moved the final merge's cells 10 um on the median inside their region and
# took the merge's worst path from met to -314 ps, and without any region
# the same cells moved 0.1 um (first placements with strip regions). Before
# that, every repair buffer had to join the group of its region, or it
# failed to legalize (DPL-0036). So the regions and groups are removed
# here, and legalization keeps each cell where global placement and repair
# left it.
set removed 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr removed
}
utl::info FLW 32 "$removed placement regions removed"
