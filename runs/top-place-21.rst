top-place-21: the slices' tie cells in the strips
==================================================

Each slice's ``slice_id`` pins have tie cells of their own, named after the
slice, so the region script put them in the column, whose cells it takes by
name. Global placement stood them at the column's east edge, up to 470 um
from the pins of the far slices, and after top-route-15's tree the nets to
``u_slice3`` and ``u_slice7`` had 1.98 ns of slew. A tie cell that drives
only slices of one row now belongs to that row's strip (24 cells).

The run placed top-place-20's floorplan again from global placement (work
folder q50o's floorplan copied to q50t, the same RTL, netlist, constraints
and abstract, 4 threads), with the flow of the commit that adds this
record.

=================================  ===================  ===================
                                   top-place-20         top-place-21
=================================  ===================  ===================
Tie cell of ``u_slice3/slice_id``  x 101 to 102 um      x 579 to 582 um
Tie cell of ``u_slice7/slice_id``  x 100 to 101 um      x 579 to 582 um
Nets across the slice array        0                    0
WNS, TNS (ps, SS, ideal)           -23.0, -65.2         -24.0, -162.1
Cells                              56,950               56,895
SLVT share                         9.7%                 10.4%
=================================  ===================  ===================

The tie cells now stand beside their pins (``u_slice3``'s pins at x 571.8
to 582.4 um). The worst placed path is inside strip merge 3, from a claim
flop to ``bound_seq``. This placement has not been through the tree, so
the tie nets' slew after the tree is not measured.
