# Keta-MRP top before global routing: clock layers, layer margins for pin access

# The platform names M4 as the lowest clock layer, but the flow sets layers
# for signals alone, so the router may put clock wires on M2 and M3, which
# have twice M4's resistance. On the router's parasitics a slot pipeline
# flop in the column was clocked at 1,057.9 ps and a strip merge flop at
# 783.9 ps, against 944.2 and 896.5 ps after the tree, and hold between
# them missed by 114.8 ps (top-route-21). Clock nets keep to the layers that
# the tree's wire model assumes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# With the platform's flat margin of 0.25, the router put 371,000 um of wire
# on M2, and the first detailed pass left 42,053 violations, 33,000 of them
# end-of-line, spacing and short markers on M2 and M3, where the column's
# cells are packed (top-route-5). M2 and M3 carry the pin access of ASAP7's
# cells, so they keep more of their tracks free, and the long wires go up.
# With 0.6 and 0.45 the router still had overflow after 30 extra passes and
# began to drop the clock nets' spacing rule (top-route-6).
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.25

# In the west column the first detailed pass of top-route-8 still left
# 25,400 markers, M2 end-of-line and M3 spacing first. Its guides put 94% of
# the column's M2 and 82% of its M3 on nets shorter than 40 um, at up to 67%
# of the M3 tracks in its densest 10 um, on top of the pin access of
# the densest cells. The column keeps a further share of both layers free,
# which sends those nets up to M4 and M5.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
# The column ends half a seam west of the slices.
set core [$block getCoreArea]
set column_xMax [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrp_slice"} {
    set column_xMax [expr {min($column_xMax, [[$inst getBBox] xMin] - $::env(TOP_SEAM) / 2.0 * $micron)}]
  }
}
set column_xMin [$core xMin]
set column_yMin [$core yMin]
set column_yMax [$core yMax]
set column_box [list [expr {$column_xMin / $micron}] [expr {$column_yMin / $micron}] \
  [expr {$column_xMax / $micron}] [expr {$column_yMax / $micron}]]
set_global_routing_region_adjustment $column_box -layer M2 -adjustment 0.25
set_global_routing_region_adjustment $column_box -layer M3 -adjustment 0.35
