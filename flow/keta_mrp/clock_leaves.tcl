# Keta-MRP top after the tree builder: long leaf nets split
#
# In the strips the tree builder's leaf buffers drove up to 22 registers
# spread over up to 190 um of a strip (top-route-26). That gave up to 206 ps
# of slew at the registers at SS on the tree's wire model, against the
# specification's 60 ps at TT, and at global routing 163 ps of skew between
# two registers 22 um apart on one leaf net, a hold miss that no hold buffer
# could mend. Tighter clustering (-sink_clustering_size 12
# -sink_clustering_max_diameter 30) cut the longest strip leaf only to 132
# um on the same placement, and left a tree buffer driving registers at
# 197 ps (top-route-28).
#
# A leaf net here is one that a buffer of the tree drives and that has a
# register or a clock gate among its loads. Each whose loads span more than
# TOP_LEAF_SPAN um (half the perimeter of their box) is split: its loads are
# halved along the longer side of their box until each group spans at most
# TOP_LEAF_SPAN um and holds at most TOP_LEAF_SINKS loads. The leaf buffer
# moves to the centre of the first group, and each other group gets a copy
# of it at its centre, on the same input net, so that no level is added to
# the tree. Leaf nets within the span keep their loads, however many.

proc leaf_load_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# {x_min y_min x_max y_max} of a list of {iterm x y}
proc leaf_box {loads} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach load $loads {
    lassign $load iterm x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc leaf_groups {loads span sinks} {
  lassign [leaf_box $loads] x0 y0 x1 y1
  if {($x1 - $x0) + ($y1 - $y0) <= $span && [llength $loads] <= $sinks} {
    return [list $loads]
  }
  set index [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span $sinks] \
    [leaf_groups [lrange $sorted $half end] $span $sinks]]
}

proc split_leaf_nets {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set span [expr {round($::env(TOP_LEAF_SPAN) * $micron)}]
  set sinks $::env(TOP_LEAF_SINKS)
  set count 0
  set split 0
  set worst 0
  foreach net [leaf_clock_nets] {
    set driver [net_driver $net]
    set loads {}
    foreach iterm [net_loads $net] {
      lappend loads [concat [list $iterm] [leaf_load_xy $iterm]]
    }
    lassign [leaf_box $loads] x0 y0 x1 y1
    if {[llength $loads] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $span} {
      continue
    }
    set groups [leaf_groups $loads $span $sinks]
    set worst [expr {max($worst, ($x1 - $x0) + ($y1 - $y0))}]
    incr split
    # The first group stays on the leaf buffer, which moves to its centre;
    # each other group gets a copy of the leaf buffer on the same input net.
    set leaf [$driver getInst]
    set input [[$leaf findITerm A] getNet]
    set first 1
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {$sum_x / [llength $group] - [[$leaf getMaster] getWidth] / 2}]
      set y [expr {$sum_y / [llength $group] - [[$leaf getMaster] getHeight] / 2}]
      if {$first} {
        $leaf setLocation $x $y
        set first 0
        continue
      }
      set name clkbuf_split_$count
      set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$buffer findITerm Y] connect $out
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $out
      }
      incr count
    }
  }
  puts [format "Leaf nets split: %d, the widest spanning %.1f um, with %d new buffers" \
    $split [expr {$worst / double($micron)}] $count]
}

split_leaf_nets
