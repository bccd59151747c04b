# Keta-MRP top floorplan: eight slices in two rows between the strips

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip [expr {round($::env(TOP_STRIP) * $micron)}]
set seam [expr {round($::env(TOP_SEAM) * $micron)}]

# slices by name, top row first
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrp_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
if {[llength $slices] != 8} {
  utl::error FLW 1 "expected eight mrp_slice instances, found [llength $slices]"
}
set master [[lindex $slices 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# The columns sit flush with the east core edge, so the west column gets all
# the width that is left. The top row faces its pins north (R0) and the
# bottom row faces the same pins south (MX), with their SRAMs meeting at the
# centre seam.
set row_y(MX) [expr {[$core yMin] + $strip}]
set row_y(R0) [expr {$row_y(MX) + $height + $seam}]
set east [$core xMax]
foreach entry $slices {
  lassign $entry name inst
  regexp {(\d+)\D*$} $name -> index
  set column [expr {$index % 4}]
  set orient [expr {$index < 4 ? "R0" : "MX"}]
  set x [expr {$east - (4 - $column) * $width - (3 - $column) * $seam}]
  place_macro -macro_name $name -orientation $orient \
    -location [list [expr {double($x) / $micron}] [expr {double($row_y($orient)) / $micron}]]
  $inst setPlacementStatus FIRM
}

set west_column [expr {double($east - 4 * $width - 3 * $seam - [$core xMin]) / $micron}]
utl::info FLW 2 "slice [expr {double($width) / $micron}] x [expr {double($height) / $micron}] um, west column $west_column um"
