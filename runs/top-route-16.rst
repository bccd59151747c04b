top-route-16: the tree's clock wire model against global routing
=================================================================

top-route-12 found that global routing clocked a slot launch flop 308 ps
later than the tree's wire model (clock wires at M6) had, and e1b8049 moved
the model to M4, the lowest layer the router gives clock wires. This run
checks the model: the clock tree stage of top-place-20's placement (work
folder q50q, flow of 3b2d2cf, 4 threads) without setup repair after the tree
(``TOP_SETUP_REPAIR=0``), so that timing after the tree and at global
routing differ only in their parasitics. Its tree is that of top-route-15
(the same trunk figures and 244 delay buffers). Hold repair inserted 4,696
buffers, and the stage took 19 minutes.

=================================  ==================  ==================
SS, ps                             after the tree      global routing
=================================  ==================  ==================
WNS (``u_slice3`` to scan_out)     -370.4              -309.6
Worst register path (group clk)    -314.5              -361.5
Worst path through a slice pin     -370.4 (scan_out)   -314.5 (reset
                                                       release to
                                                       ``u_slice3``)
TNS                                -198,382.8          -222,622.9
Hold                               +13.2               -136.7
=================================  ==================  ==================

The router took 2.5 minutes without overflow (1,838,831 um). Setup on
register paths reads 47 ps worse on the router's parasitics than on the
tree's model, against 308 ps of clock shift on one flop with the M6 model
(top-route-12); the model is now near the router for setup. Hold is not:
it falls by 150 ps, on strip merge 0's pair flops into the final merge's
landing flops (-136.7 ps) and on the slices' outputs into the strip merges
(-124.7 ps for ``u_slice4`` into strip merge 2). Those paths run from a
strip's clock root to the column's tree, or from the trunk's slice branch to
a strip root, so their skew depends on the clock wires along the strips
and up the column, which this comparison does not separate from the data
wires.

Setup repair after the tree is what separates this run from top-route-15
(-353.3 ps on the scan path and -142.5 ps on register paths after it), and
the largest part of what it leaves is the clock gate enables of the tenant
state (top-route-15).
