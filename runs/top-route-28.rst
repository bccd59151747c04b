top-route-28: tree with tighter sink clustering
================================================

Top-place-25's placement (work folder q51d, the flow of f65c5ac, 4
threads) through the tree stage with setup and hold repair, with the tree
builder's sink clusters limited to 12 sinks within 30 um
(``-sink_clustering_size 12 -sink_clustering_max_diameter 30`` added to
``CTS_ARGS`` on make's command line). The aim was to shorten the strip
trees' leaf nets, which on top-route-26 drove up to 22 registers spread
over up to 190 um of a strip.

Leaf nets and clock slew
------------------------

Figures from scripts run on the two tree databases (``4_cts.odb``), outside
the flow: the spans are half the perimeter of the box of each leaf net's
loads, and the slews are at SS on the tree's wire model (placement
estimates with clock wires at M4), at register clock pins.

=============================================  ============  ============
                                               top-route-26  top-route-28
=============================================  ============  ============
Strip register trees, sinks after clustering   24 and 24     38 and 39
Nets of the builder's leaf buffers             360           369
  of them in the strips                        48            76
Strip leaf span, median / 90% / longest (um)   48 / 111      35 / 103
                                               / 190         / 132
Drivers with a register clock pin over 60 ps   21            25
  over 80 ps                                   14            11
  over 120 ps                                  2             2
Worst register clock pin slew                  206.0 ps      197.5 ps
=============================================  ============  ============

The builder took the tighter limits only in part: the strip trees got more
clusters, but their leaf nets still spanned up to 132 um, and the worst
slew moved to a buffer two levels above the leaves
(``clkbuf_2_0__f_clkstrip_root_north_net_regs``) that drives registers
itself. The number of register clock pins over the specification's 60 ps
did not fall.

Timing after the tree
---------------------

From the last line of the tree stage's setup repair and of its hold repair:

=============================  ============  ============
                               top-route-26  top-route-28
=============================  ============  ============
Worst path after setup repair  -124.4 ps     -98.3 ps
TNS of the endpoints           -1,458.2 ps   -1,659.3 ps
Setup repair's time            26 min        34 min
Hold buffers                   2,336         2,361
=============================  ============  ============

The worst path is the far slices' outputs into move control in both
(``u_move_control.hold_search[23]``). The report of the tree stage and
global routing were not run on this database.

Outcome
-------

The clustering limits do not bound the leaf nets, so they were not taken
into the flow. Long leaf nets are split after the tree builder instead
(``clock_leaves.tcl``, top-route-29).
