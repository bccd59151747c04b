# Keta-MRP top after the rows are cut: slots for the clock trunk's repeaters in the middle seam

# The trunk rises from the clk pin through the middle seam to the north
# strip, 366 um, and the seams have no rows. Driven in one piece, its north
# tap had 825 ps of slew after the tree of top-route-15 and the routed top
# of top-route-9 had 196.9 ps of clock slew at TT, and the north slices were
# clocked 250 ps after the south ones, which every other branch was padded
# to match (top-route-21). A trunk through the column instead, with a
# repeater every 70 um, made that 540 ps (top-route-20). The middle seam
# therefore gets TOP_TRUNK_SLOTS short stacks of rows, evenly spaced between
# the strip centres, each just wide enough for the seam's power stripes,
# and a hard placement blockage over each keeps other cells out until the
# tree stage removes it (clock_tree.tcl). Nothing else may stand in a seam.
# The rows come after the tap cells, so each gets a tap of its own at its
# west end (slot_taps.tcl).

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(TOP_SEAM) / 2.0 * $micron)}]

source [file join [file dirname [info script]] ../lib/array.tcl]
source [file join [file dirname [info script]] slot_taps.tcl]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrp_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 60 "expected eight slices, found [llength $slices]"
}
lassign [slice_array $slices] edges array_south array_north
set middle [expr {[llength $edges] / 2}]
set seam_west [lindex $edges [expr {$middle - 1}]]
set seam_east [lindex $edges $middle]
set south_y [expr {([$core yMin] + $array_south - $halo) / 2}]
set north_y [expr {($array_north + $halo + [$core yMax]) / 2}]

# a row of the column at each height gives the site and orientation
set row_at [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {![dict exists $row_at $y]} {
    dict set row_at $y $row
  }
}
set site_row [lindex [dict values $row_at] 0]
set site [$site_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set margin [expr {round($::env(TOP_TRUNK_SLOT_MARGIN) * $micron)}]
set x0 [expr {[$core xMin] + int(ceil(double($seam_west + $margin - [$core xMin]) / $site_width)) * $site_width}]
set sites [expr {($seam_east - $margin - $x0) / $site_width}]
set count $::env(TOP_TRUNK_SLOTS)
set tap_width [[slot_tap_master] getWidth]
set rows $::env(TOP_TRUNK_SLOT_ROWS)
for {set slot 0} {$slot < $count} {incr slot} {
  set centre [expr {$south_y + ($north_y - $south_y) * ($slot + 1) / double($count + 1)}]
  set first [expr {int(round(($centre - [$core yMin]) / double($row_height) - $rows / 2.0))}]
  set y0 [expr {[$core yMin] + $first * $row_height}]
  for {set index 0} {$index < $rows} {incr index} {
    set y [expr {$y0 + $index * $row_height}]
    if {![dict exists $row_at $y]} {
      utl::error FLW 61 "no row of the column at y [expr {double($y) / $micron}] um"
    }
    set orient [[dict get $row_at $y] getOrient]
    odb::dbRow_create $block trunk_slot_${slot}_$index $site $x0 $y $orient HORIZONTAL $sites $site_width
  }
  set x1 [expr {$x0 + $sites * $site_width}]
  set y1 [expr {$y0 + $rows * $row_height}]
  # The blockage leaves the taps out, or the placer would take them for
  # cells outside any row.
  odb::dbBlockage_create $block [expr {$x0 + $tap_width}] $y0 $x1 $y1
  puts [format "Trunk slot %d: %d rows of %d sites at (%.3f, %.3f) um" $slot $rows $sites \
    [expr {double($x0) / $micron}] [expr {double($y0) / $micron}]]
}
puts "Trunk slot taps: [place_slot_taps]"
