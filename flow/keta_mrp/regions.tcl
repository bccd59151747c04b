# Keta-MRP top: regions for the west column, the final merge and both strips

# Timing-driven placement pulls the final merge, tenant state and move
# control out along the strips towards the slices, and their own paths then
# cross the die several times. Left unconstrained, the unnamed logic between
# the registers also spreads along both strips, 550 um long. A region over
# the west column therefore takes every top cell, named or not, except the
# strip merges and the logic in front of their registers, which belong in
# the strips, each strip in a region of its own. Within the column the final
# merge has a region of its own. The regions serve global placement, and the
# detailed placement hook removes them (legalize.tcl).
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

# strip logic: the strip merge cells and the unnamed gates that feed them
proc unnamed {inst} {
  return [expr {![string match u_* [$inst getName]] && ![$inst isFixed] && ![[$inst getMaster] isBlock]}]
}

# the cells whose names match a pattern, and the unnamed gates in their fan-in
# that are not in exclude, as a dict of names
proc fan_in {block pattern exclude} {
  set members {}
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set members [$inst getName] 1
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
        set name [$source getName]
        if {[unnamed $source] && ![dict exists $members $name] && ![dict exists $exclude $name]} {
          dict set members $name 1
          lappend pending $source
        }
      }
    }
  }
  return $members
}

# Strip merges 0 and 1 serve the north row, 2 and 3 the south row. A gate
# that feeds both strips stays in the column: placed in one strip, the
# inverter in front of the strips' copies of a winner's slice drove strip
# merge 1 from the south strip through a 330 um wire across the slice array
# (-138.0 ps, first placement with the final merge's region).
set north [fan_in $block {u_strip_merge[01]*} {}]
set south [fan_in $block {u_strip_merge[23]*} {}]
set strip {}
set shared 0
foreach side {north south} members [list $north $south] other [list $south $north] {
  foreach name [dict keys $members] {
    if {[dict exists $other $name]} {
      incr shared
    } else {
      dict set strip $name $side
    }
  }
}
set shared [expr {$shared / 2}]

# Unnamed gates fed only by the strips that load only slices and strip
# cells, such as the inverters between a strip merge's flops (QN) and slice
# pins, belong in the strips too. Left in the column, each put the column's
# corner on its net: strip merge 1's verdict_retire ran from the north strip
# to the column and back to u_slice3 with 1.97 ns of slew (first placement
# with the final merge's region).
proc strip_only {inst strip} {
  set fed ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        if {![dict exists $strip [$other_inst getName]]} {
          return ""
        }
        set fed [dict get $strip [$other_inst getName]]
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        if {![[$other_inst getMaster] isBlock] && ![dict exists $strip [$other_inst getName]]} {
          return ""
        }
      }
    }
  }
  return $fed
}
set forward 0
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {![unnamed $inst] || [dict exists $strip [$inst getName]]} {
      continue
    }
    set side [strip_only $inst $strip]
    if {$side ne ""} {
      dict set strip [$inst getName] $side
      incr forward
      set added 1
    }
  }
}
utl::info FLW 44 "$forward gates between the strips and the slices left to the strips"

# Each slice's slice_id pins have tie cells of their own, named after the
# slice. In the column they stood at its east edge, up to 470 um from the
# pins of the far slices, with 1.98 ns of slew at u_slice3 and u_slice7
# (top-route-15). A tie cell that drives only slices of one row belongs in
# that row's strip. So does a register that drives only slices of one row:
# each slice's reset release flop stood at the column's corner, 480 um of
# wire from the far slices' rst_n, whose setup in the slice's view is
# 303 ps, and missed by 180.4 ps at global routing (top-route-23). Its own
# input comes from the reset synchronizer in a cycle of its own.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set ties 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set tie [string match TIE* [$master getName]]
  set register [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
  if {!($tie || $register) || [$master isBlock] || [dict exists $strip [$inst getName]]} {
    continue
  }
  set rows {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $rows mixed]} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set rows {mixed 1}
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst} {
        continue
      }
      if {![[$load_inst getMaster] isBlock]} {
        set rows {mixed 1}
        break
      }
      dict set rows [expr {[[$load_inst getBBox] yMin] > $middle_y ? "north" : "south"}] 1
    }
  }
  if {[dict size $rows] == 1 && ![dict exists $rows mixed]} {
    dict set strip [$inst getName] [lindex $rows 0]
    incr [expr {$tie ? "ties" : "registers"}]
  }
}
utl::info FLW 48 "$ties tie cells and $registers registers of slice pins left to the strips"

# The final merge: its registers and the unnamed logic in front of them.
# Left to the column region, the placer put the landing flops of each pair
# beside the strip that feeds it, 290 um apart, and the result flops near the
# result port, so the merge's one-cycle pick crossed the column twice and
# held the worst placed path (-83.3 ps in top-route-13, three wires of 105 to
# 160 ps). A region of its own at the column's east edge, midway between the
# strips, keeps the pick local and leaves the long wires to the cycle from
# the strips' flops to the landing flops, which holds no logic but the early
# compares. The column's region leaves it out.
set merge [fan_in $block u_final_merge* $strip]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set merge_width [expr {round($::env(TOP_MERGE_WIDTH) * $micron) / $site * $site}]
set merge_height [expr {round($::env(TOP_MERGE_HEIGHT) * $micron) / $row_height * $row_height}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set merge_south [expr {[$core yMin] + ($middle - $merge_height / 2 - [$core yMin]) / $row_height * $row_height}]
set merge_north [expr {$merge_south + $merge_height}]
set merge_west [expr {$east - $merge_width}]

# The column's region is the column without the final merge's: global
# placement fills a region's whole area with the region's cells, and with the
# merge's region nested in the column's it put 5,436 column cells in it, which
# the detailed placer could not all move out (DPL-0017).
set region [odb::dbRegion_create $block west_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $east $merge_south
odb::dbBox_create $region [$core xMin] $merge_north $east [$core yMax]
odb::dbBox_create $region [$core xMin] $merge_south $merge_west $merge_north
set group [odb::dbGroup_create $region west_column]

set merge_region [odb::dbRegion_create $block final_merge]
$merge_region setRegionType INCLUSIVE
odb::dbBox_create $merge_region $merge_west $merge_south $east $merge_north
set merge_group [odb::dbGroup_create $merge_region final_merge]

# Each strip has a region of its own too, between the column and the core's
# east edge and between the core's edge and its row of slices. Without them
# the strips' cells shared the rest of the core, and a flop between the south
# strip and the final merge's region was pulled over the slice array and
# pushed out into the north strip (strip merge 3's pair_seq, -290.5 ps in
# the first placement with the merge's region).
set slice_south [$core yMax]
set slice_north [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrp_slice"} {
    set slice_south [expr {min($slice_south, [[$inst getBBox] yMin])}]
    set slice_north [expr {max($slice_north, [[$inst getBBox] yMax])}]
  }
}
set strip_south_top [expr {[$core yMin] + ($slice_south - $halo - [$core yMin]) / $row_height * $row_height}]
set strip_north_bottom [expr {[$core yMax] - ([$core yMax] - $slice_north - $halo) / $row_height * $row_height}]
set strip_groups {}
foreach side {north south} y0 [list $strip_north_bottom [$core yMin]] y1 [list [$core yMax] $strip_south_top] {
  set strip_region [odb::dbRegion_create $block ${side}_strip]
  $strip_region setRegionType INCLUSIVE
  odb::dbBox_create $strip_region $east $y0 [$core xMax] $y1
  dict set strip_groups $side [odb::dbGroup_create $strip_region ${side}_strip]
}

set members 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $strip [$inst getName]]} {
    [dict get $strip_groups [dict get $strip [$inst getName]]] addInst $inst
  } elseif {[dict exists $merge [$inst getName]]} {
    $merge_group addInst $inst
  } else {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 40 "west column region holds $members cells, [dict size $strip] cells left to the strips, $shared gates that feed both strips kept in the column"
utl::info FLW 41 "final merge region holds [dict size $merge] cells in [expr {double($merge_width) / $micron}] x [expr {double($merge_height) / $micron}] um"
