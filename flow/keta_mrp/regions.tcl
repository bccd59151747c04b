# Keta-MRP top: the west column holds all top logic but the strip merges

# Timing-driven placement pulls the final merge, tenant state and move
# control out along the strips towards the slices, and their own paths then
# cross the die several times. Left unconstrained, the unnamed logic between
# the registers also spreads along both strips, 550 um long. A region over
# the west column therefore takes every top cell, named or not, except the
# strip merges and the logic in front of their registers, which belong in
# the strips. Repair buffers added later join no group, and the detailed
# placement hook adds the ones in the column.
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

# The east edge is put on the site grid. The strip rows run on past it, and
# the detailed placer would otherwise fill the part site at the edge with
# column cells that then stick out of the region (DPL-0008).
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set east [expr {$slice_west - $halo}]
set east [expr {[$core xMin] + ($east - [$core xMin]) / $site * $site}]

set region [odb::dbRegion_create $block west_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $east [$core yMax]
set group [odb::dbGroup_create $region west_column]

# strip logic: the strip merge cells and the unnamed gates that feed them
proc unnamed {inst} {
  return [expr {![string match u_* [$inst getName]] && ![$inst isFixed] && ![[$inst getMaster] isBlock]}]
}

set strip {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match u_strip_merge* [$inst getName]]} {
    dict set strip [$inst getName] 1
    lappend pending $inst
  }
}
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[unnamed $source] && ![dict exists $strip [$source getName]]} {
        dict set strip [$source getName] 1
        lappend pending $source
      }
    }
  }
}

set members 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $strip [$inst getName]]} {
    continue
  }
  $group addInst $inst
  incr members
}
utl::info FLW 40 "west column region holds $members cells, [dict size $strip] cells left to the strips"
