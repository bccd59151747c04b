top-place-24: the slices' reset release flops in the strips
============================================================

Each slice's reset release flop drives only that slice's ``rst_n``, but it
stood at the column's corner, 480 um of wire from the far slices' pins,
whose setup in the slice's view is 303 ps; at global routing the paths to
``u_slice7`` and ``u_slice3`` missed by 180.4 and 126.3 ps (top-route-23).
The region script now puts a register that drives only slice pins of one
row in that row's strip, as it does the slices' tie cells; the flop's own
input comes from the core reset synchronizer in a cycle of its own. Eight
registers moved. The same commit adds a repeater halfway along each half
strip of the clock trunk and starts the trunk's climb at the south tap,
which acts only from the tree stage on.

The run placed top-place-23's floorplan again from global placement (work
folder q51a, the flow of the commit that adds this record with
``TOP_MAX_WIRE_LENGTH`` 0, 4 threads).

=================================  ===================  ===================
                                   top-place-23         top-place-24
=================================  ===================  ===================
WNS, TNS (ps, SS, ideal clocks)    -3.0, -3.6           -5.4, -22.5
Cells                              56,875               56,868
SLVT share                         10.4%                10.6%
=================================  ===================  ===================

Its tree and global routing are top-route-25.
