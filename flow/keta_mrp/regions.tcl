# Keta-MRP top: the west column holds all top logic but the strip merges

# Timing-driven placement pulls the final merge, tenant state and move
# control registers out along the strips towards the slices, and their own
# paths then cross the die several times. A region over the west column keeps
# every named top cell there, except the strip merges, which belong in the
# strips. Cells that other cells may share it with are repair buffers and the
# unnamed logic between the registers.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(TOP_SEAM) / 2.0 * $micron)}]

set slice_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrp_slice"} {
    set slice_west [expr {min($slice_west, [[$inst getBBox] xMin])}]
  }
}

set region [odb::dbRegion_create $block west_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {$slice_west - $halo}] [$core yMax]
set group [odb::dbGroup_create $region west_column]

set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || ![string match u_* $name] || [string match u_strip_merge* $name]} {
    continue
  }
  $group addInst $inst
  incr members
}
utl::info FLW 40 "west column region holds $members cells"
