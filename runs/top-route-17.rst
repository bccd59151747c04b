top-route-17: the tree builder's level balancing
=================================================

top-route-15 and -16 lose most of their register paths on clock gate
enables, whose gates' clock pins sit about 240 ps ahead of the registers'
mean. The tree builder has an option to balance the levels of gated
branches (``-balance_levels``), and this run added it to the flow's tree
arguments on make's command line (``CTS_ARGS``), on top-place-20's placement
(work folder q50r, flow of 3b2d2cf, 4 threads), without setup repair after
the tree, to compare with top-route-16.

Nothing changed: the tree builder inserted the same 244 delay buffers, the
trunk's figures were the same, and the tree stage's report gives the same
figures as top-route-16's to the last digit (WNS -370.38 ps, TNS
-198,382.84 ps, hold +13.18 ps, the worst gate enable -314.5 ps). Why the
option changed nothing was not traced, and it was not kept.
