top-route-20: clock gates split by spread, and the trunk's north branch through the column
=========================================================================================

After the tree of top-route-15 every register of the west column was
clocked 18 to 25 delay buffers deep, about 1,100 ps after the clock pin.
A walk up each sink's clock path on that run's tree database (a script
outside the flow) showed why: each strip merge's winner gate clocked 16
registers spread over up to 349 um of its strip from the strip's west end,
and below it the tree builder drove the gated net through four long-wire
buffers, 320 to 440 ps from the gate to the registers. The builder's
latency balancing then padded every other branch to that (244 delay
buffers). The same walk showed the clock gates' clock pins clustered four
at a time over up to 317 um, since the builder takes them for macro pins.

This run tried three changes on top-place-21's placement (work folder q50u,
the flow of 6d2ddab with these changes, 4 threads, no setup repair after
the tree):

- a clock gate whose registers span more than 50 um is split by location
  (``clock_gates.tcl``): 125 gates, 155 new ones;
- the tree builder clusters the gates' clock pins ten at a time within
  50 um (``-macro_clustering_size``, ``-macro_clustering_max_diameter``);
- the trunk's north branch runs west along the south strip, up the
  column's east side and back east along the north strip, with a repeater
  at least every 70 um, since the middle seam has no rows for repeaters.

==========================================  ================  ================
                                            top-route-16      top-route-20
==========================================  ================  ================
Tree builder's delay buffers                244               179
Column tree before the trunk's balance      1,135.2 ps        910.9 ps
North and south slices, same (pin + 307)    934, 683 ps       1,127, 599 ps
Worst register path after the tree          -370.4            -271.9
TNS after the tree                          -198,382.8        -91,821.3
Hold buffers, hold after the tree           4,696, +13.2      3,237, +10.2
Global route: WNS, TNS                      -361.5, -222,623  -440.7, -264,200
Global route: hold                          -136.7            -167.3
==========================================  ================  ================

The split and the clustering took 224 ps off the column's tree. But the
column still stood 11 to 18 delay buffers deep, and the walk showed the
cause: the strip roots hang on the port net while the builder runs, and it
took each for a macro pin up to 370 um from the port and balanced the
column to the strips. The north branch through the column put the north
slices 528 ps after the south ones, so every other branch was padded to
1,127 ps, and global routing was worse than top-route-16's. The detour was
therefore dropped, and the strip roots' treatment is changed in
top-route-21.
