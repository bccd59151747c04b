# Keta-MRP top before detailed placement: cells off the slice array and into the column group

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

# The detailed placer keeps every cell outside a group out of the group's
# region, and the west column region spans the whole column. Buffers that
# the resizer adds join no group, so each one left in or across the column
# failed to legalize (DPL-0036). Such cells join the column's group here,
# and so do the hold buffers that repair leaves in the margin west of the
# column, beside the transport pins.
set region [$block findRegion west_column]
set group [$block findGroup west_column]
if {$region eq "NULL" || $group eq "NULL"} {
  utl::error FLW 31 "west column region or group missing"
}
set column [lindex [$region getBoundaries] 0]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$column xMax] && [$box yMin] < [$column yMax] && [$box yMax] > [$column yMin]} {
    $group addInst $inst
    incr joined
  }
}
utl::info FLW 32 "$joined new cells joined the west column group"
