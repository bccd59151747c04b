top-route-22: the trunk through its seam slots, clock nets on M4 to M7
======================================================================

The tree stage and global routing on top-place-22's placement (work folder
q50w, the flow of 26e1f7e without ``TOP_GATE_LATENCY``, 4 threads, no setup
repair after the tree), to compare with top-route-21.

A first attempt left the four trunk repeaters outside their slots: the step
that moves cells off the slice array moved them to the strips, after the
trunk's balance, and the slices then arrived 115 ps later than balanced.
That step now leaves a cell in a slot alone; the run was made again from
the tree stage, and its repeaters stand in the four slots (read on the tree
stage's database).

==========================================  ================  ================
                                            top-route-21      top-route-22
==========================================  ================  ================
North slices before the trunk's balance     899 ps            770 ps
Balanced latency of the groups              886 to 922        768 to 793
Top registers' mean after the tree          869.0             750.1
Worst path after the tree                   -200.1            -189.0
TNS after the tree                          -58,104.0         -60,951.8
Hold buffers, hold after the tree           2,461, +10.3      2,227, +15.1
Global route: WNS, TNS                      -302.7, -99,003   -288.9, -107,617
Global route: hold                          -114.9            -68.4
==========================================  ================  ================

The repeaters take 129 ps off the north slices, now at 770 ps against 647 ps
for the column's tree, and every group is balanced 120 ps earlier. With
clock nets kept to M4 to M7 at global routing, the worst hold path, the
same strip merge flop into the same slot pipeline flop, misses by 68.4 ps
instead of 114.8 ps. Setup without repair is of the same order as
top-route-21's, on a new placement. Global routing had no overflow.
