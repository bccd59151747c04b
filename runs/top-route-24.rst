top-route-24: the tree stage on top-place-23, with setup repair, and global routing
===================================================================================

Top-place-23's placement (work folder q50y, the flow of 26e1f7e, 4 threads)
through the tree stage with setup repair, then global routing.

The first attempt stopped after the tree builder: re-stitching the chains
found a scan flop clocked from nowhere. On a database written at that
point, one clock gate split before the tree (``u_tenant_state``'s
``gen_spill_count[14]`` gate) had no net on its clock pin, and it was the
only clock pin so (read by scripts over that database). The tree builder
takes gates' clock pins for macro pins and builds their tree; it left this
one out. The tree stage now joins a clock pin that the builder leaves
without a net to the nearest leaf net of ``clk``, and says so in its log.
In the run that followed it joined this pin, and only this one, so that
gate's registers are clocked later than a gate's on the gates' tree.

==========================================  ================  ================
                                            top-route-23      top-route-24
==========================================  ================  ================
Placement                                   top-place-22      top-place-23
Top registers' mean after the tree          750.1             745.2
Worst path after the tree                   -92.6             -80.0
Worst register path after the tree          -37.8             -48.1
TNS after the tree                          -2,742.7          -4,499.8
Hold buffers, hold after the tree (SS, FF)  2,227, +15.1,     2,272, +14.0,
                                            +9.9              +8.8
Global route: WNS                           -180.4            -220.1
Global route: TNS                           -24,738.6         -21,259.7
Global route: hold                          -53.2             -100.1
==========================================  ================  ================

The placement repair against an 80 ps early gate clock did not show as
fewer misses after the tree; the two runs also differ in their placements,
so this pair does not separate the two effects. At
global routing the grant loop (``at_quota`` into the live counts, -220.1 ps)
and the far slices' reset release flops (-185.5 and -183.7 ps) lead, and
the strip merge flop into the slot pipeline flop misses hold by 100.1 ps.
