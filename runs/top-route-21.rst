top-route-21: each strip's tree built apart, and gates split by count
=====================================================================

Two changes on top of top-route-20's gate split and clustering, the trunk
back in the middle seam as before (work folder q50v, top-place-21's
placement, the flow of 6d2ddab with these changes, 4 threads, no setup
repair after the tree):

- While the tree builder runs, the strip roots are off the port net and
  each has a clock of its own on its output, so that each strip's tree is
  built and balanced by itself; the clocks are deleted and the roots joined
  again before the trunk goes in (``clock_tree.tcl``). A second pass of the
  builder for the strip nets alone had stopped in its characterization
  (CTS-0065).
- A clock gate with more than 16 registers is split as well, in equal
  parts along its registers' longer side, so that no gate needs more than
  one level of tree. 215 gates were split, into 442 new gates.

==========================================  ================  ================
                                            top-route-16      top-route-21
==========================================  ================  ================
Tree builder's delay buffers                244               53
Column tree before the trunk's balance      1,135.2 ps        645.1 ps
North and south slices, same                934, 683 ps       899, 644 ps
Balanced latency of the groups              1,126 to 1,141    886 to 922
Worst register path after the tree          -370.4            -200.1
TNS after the tree                          -198,382.8        -58,104.0
Hold buffers, hold after the tree           4,696, +13.2      2,461, +10.3
Global route: WNS, TNS                      -361.5, -222,623  -302.7, -99,003
Global route: hold                          -136.7            -114.9
==========================================  ================  ================

On this tree a gate's clock pin stands 82 ps on the median (99 ps at most)
ahead of the registers below it, and 75 ps ahead of the top's mean, where
top-route-16 had 241 ps (read by a script over the gates' pins on the tree
stage's database). The worst path after the tree is still a gate enable,
from the tenant state's ``next_full`` to a request buffer entry gate, with
unrepaired slews. Now the north slices, fed up the middle seam by one
unbuffered wire, are the latest group (899 ps), 255 ps after the south ones.

At global routing the worst hold path runs from a strip merge flop to a
slot pipeline flop in the column, 26 um apart but on different trees. The
router clocked them at 783.9 ps and 1,057.9 ps, against 896.5 ps and
944.2 ps after the tree. The flow set routing layers for signals only, so
clock nets could take M2 and M3, whose resistance is about twice that of
M4, on which the tree's wire model rests; they are kept to M4 to M7 from
top-route-22 on.
