# Keta-MRP top after global placement: the column's cells out of the final
# merge's region

# The global placer places each region over its bounding box and sees no
# other region inside it, so the column's cells also fill the final merge's
# region, which lies inside the column: 5,436 of them after global placement,
# which the detailed placer could not all move out (DPL-0017). The column's
# east part is therefore pressed apart, north of the middle northwards and
# south of it southwards, so that the merge's region is left to the merge.
# The cells keep their order, each half of the column is pressed by the
# region's half-height over its own height (about 12%), and the shift fades
# out over TOP_MERGE_FADE um west of the region.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region [$block findRegion final_merge]
set column_group [$block findGroup west_column]
if {$region eq "NULL" || $column_group eq "NULL"} {
  utl::error FLW 42 "final merge region or west column group missing"
}
set box [lindex [$region getBoundaries] 0]
set merge_west [$box xMin]
set merge_south [$box yMin]
set merge_north [$box yMax]
set bottom [$core yMin]
set top [$core yMax]
set middle [expr {($merge_south + $merge_north) / 2.0}]
set fade [expr {$::env(TOP_MERGE_FADE) * $micron}]

set moved 0
set inside 0
foreach inst [$column_group getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
  set weight [expr {max(0.0, min(1.0, ($x - ($merge_west - $fade)) / $fade))}]
  if {$weight == 0.0} {
    continue
  }
  if {$x >= $merge_west && $y >= $merge_south && $y < $merge_north} {
    incr inside
  }
  set half [expr {([$bbox yMax] - [$bbox yMin]) / 2.0}]
  if {$y >= $middle} {
    set pressed [expr {$merge_north + $half + ($y - $middle) * ($top - $half - $merge_north) / ($top - $middle)}]
  } else {
    set pressed [expr {$merge_south - $half - ($middle - $y) * ($merge_south - $half - $bottom) / ($middle - $bottom)}]
  }
  set shift [expr {round($weight * ($pressed - $y))}]
  if {$shift != 0} {
    lassign [$inst getLocation] lx ly
    $inst setLocation $lx [expr {$ly + $shift}]
    incr moved
  }
}
utl::info FLW 43 "$moved column cells pressed apart, $inside of them out of the final merge's region"
