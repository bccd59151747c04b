top-route-2: the top's clock tree stage passes
==============================================

The RTL and placement are those of top-place-6, and the flow that of
top-route-1 with the routed slice's views (slice-route-4). The run used 4
threads, ``TOP_SETUP_REPAIR=0`` and ``SKIP_INCREMENTAL_REPAIR=1``.

Cause
-----

top-route-1's last attempt met hold after the tree with 10,130 buffers,
then failed legalization on one of them. A copy of the stage that keeps its
database on such a failure showed the buffer, ``hold63758``, at x = 0.56
um, beside the ``req_data[106]`` pin and west of the column region, which
starts at x = 1.08 um. The legalizer keeps a cell outside a group out of
the group's region, and the column region covers the whole height of the
die, so the only rows left to it were in the strips, 70 um away. A wider
search window (1,000 um) failed the same way, so the window was not the
cause.

Fix
---

The legalization hook now adds to the column group every ungrouped cell
whose west edge lies west of the column's east edge, the margin beside the
transport pins included. On the failed database that placed the buffer::

    [INFO FLW-0032] 1 new cells joined the west column group
    Total Placement Failures:          0

The stage then ran through in 17 minutes::

    [INFO RSZ-0032] Inserted 10130 hold buffers.
    [INFO FLW-0032] 9836 new cells joined the west column group
    Total Placement Failures:          0

After the tree
--------------

From ``make top-report TOP_STAGE=4_cts`` at SS, with parasitics estimated
from placement (clock wires at M6):

=================================  ===========================
Figure                             4_cts
=================================  ===========================
Setup WNS                          -3,502 ps (no setup repair)
Hold WNS                           +11.0 ps
Cells, utilization                 91,621, 76.8%
SLVT, LVT, RVT                     6.4%, 33.7%, 59.9%
Clock insertion at the registers   680 ps mean, 366 to 734 ps
Port registers outside +-30 ps     52 of 778, up to +39 ps late
                                   and 314 ps early
=================================  ===========================

The port registers late by more than 30 ps are the transport port's
data flops, 31 to 39 ps late. Which registers arrive about 314 ps early has
not been traced yet.

Global routing
--------------

Global routing was still in its overflow iterations (11 of 30 after 40
minutes, about 2.5 minutes each) when it was stopped at the end of the
session. The FF report of the stage was stopped with it, so hold at FF
after the tree is not measured. Its overflow, detailed routing, DRC,
antennas, fill, GDS and the hand-off views were not reached.
