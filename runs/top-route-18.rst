top-route-18: clock gate enables repaired against the gates' clock at placement
================================================================================

After the tree most register paths that miss are clock gate enables
(top-route-15): a gate's clock pin sits above its gated branch, 241 ps ahead
of the registers' mean for a tenant state gate (top-route-16), while setup
repair at placement timed the enables with ideal clocks. This run gives the
gates' clock pins a latency of -240 ps during that repair, and the
registers' clock pins 0, since a pin's latency passes on to the registers
behind the gate (``TOP_GATE_LATENCY`` in ``place_repair.tcl``). A first
try collected the gates with ``all_registers -clock_pins``, which holds no
clock gate, so the latency reached no pin and the repair was that of
top-place-20 to the last cell; the gates are now found by their cell.

It ran on top-place-20's global placement (work folder q50s, the flow of
ad81d7d with this change, 4 threads), then the tree stage without setup
repair after the tree, to compare with top-route-16. Its tree stage read
the func constraints of 91e3716, in which the scan ports' bound is two core
periods, so the comparison below is of register paths.

=====================================  ================  ================
                                       top-route-16      top-route-18
=====================================  ================  ================
Setup repair at placement, end         0 failing         -104.8 ps, 244
                                                         failing
Placed WNS, TNS (ideal clocks)         -23.0, -65.2      -142.2, -5,208.4
Cells placed                           56,950            57,058
After the tree, worst register path    -314.5            -279.1
After the tree, TNS                    -198,382.8        -115,655.1
Failing endpoints after the tree       2,595             1,936
Gate enables after the tree (failing)  -314.5 (143)      -99.8 (77)
Hold buffers, hold after the tree      4,696, +13.2      3,583, +12.4
=====================================  ================  ================

The tree stage gains 83 ns of TNS and 35 ps on its worst register path,
and the worst gate enable gains 215 ps (read on each tree stage's database
by a script over the gates' enable pins, outside the flow). But
the repair at placement cannot meet every enable at 240 ps, ends with 244
endpoints failing, and leaves ordinary register paths unrepaired: the
placed top reads -142.2 ps with ideal clocks, against -23.0 ps, and after
the tree the slices' outputs into strip merge 1 (-279.1 ps) and the
registers' block into the scheduler (-276.7 ps) are worse than before.

So the change stays in the flow, off by default (``TOP_GATE_LATENCY`` 0),
and the placed figures remain those of top-place-20. Taking the gates'
latency from the tree as built, gate by gate, or lowering the enables' logic
depth, are not tried.
