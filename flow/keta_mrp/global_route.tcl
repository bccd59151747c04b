# Keta-MRP top before global routing: layer margins for pin access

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
