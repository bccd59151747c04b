top-route-23: tree stage with setup repair, and global routing, on the new tree
===============================================================================

Top-route-22's placement (top-place-22, work folder q50x, the flow of
26e1f7e with ``TOP_GATE_LATENCY`` left at 0 from its placement, 4 threads)
through the tree stage with setup repair, then global routing, to compare
with top-route-15, the same stages on the old tree.

==========================================  ================  ================
                                            top-route-15      top-route-23
==========================================  ================  ================
Tree stage's time                           81 min            36 min
Top registers' mean after the tree          1,104.5           750.1
Worst path after the tree                   -352.4 (scan)     -92.6
Worst register path after the tree          -142.5            -37.8
TNS after the tree                          -32,355.6         -2,742.7
Hold buffers, hold after the tree           4,636, +13.2      2,227, +15.1
Global route: WNS                           -377.4 (scan)     -180.4
Global route: worst register path           -244.0            -162.2
Global route: TNS                           -81,239.4         -24,738.6
Global route: hold                          -116.9            -53.2
==========================================  ================  ================

top-route-15 read its scan ports against the func bound of one period,
since raised to two (91e3716). After the tree the worst paths run from
``u_slice3``'s ``room_move`` pins 480 um along the north strip to move
control in the column (-92.6 ps), and the worst register path is the grant
loop from ``at_quota`` into a tenant's live count (-37.8 ps).

At global routing the worst path is the reset release flop of ``u_slice7``
into its ``rst_n``: the flop stood at the column's south-east corner, 480 um
of buffered wire from the pin, whose setup in the slice's view is 303 ps
(-180.4 ps; ``u_slice3``'s, -126.3 ps). The grant loop reads -162.2 ps: on
the router's parasitics its launch flop is clocked 141 ps after the capture
flop, and slews reach 265 to 397 ps, since slew is repaired after routing
on placement estimates. Hold misses by 53.2 ps, the strip merge flop into
the slot pipeline flop again. No detailed route was started.
