top-place-10: 40 um strips, and no buffers kept from early placement
===================================================================

The RTL is that of top-place-6 (commit 163c6c4). The run used 4 threads and
the routed slice's abstract (slice-route-4).

Cause
-----

Global routing of top-route-2 was stopped in its overflow iterations. Its
congestion report after ten iterations held 20,000 overflowing edges
(103,884 tracks in all). Nearly all of them lay in the two strips next to
the west column and over the first slice of each row, where the router had
detoured around the full strips:

=================  ============  ============
Region             Horizontal    Vertical
=================  ============  ============
west column        5,888         3,148
north strip        7,721         8
south strip        16,037        811
over the slices    40,737        29,534
=================  ============  ============

We counted the nets that cross the line x = 80 um in each strip on the
clock tree database. The south strip had 5,296 net segments across it, but
they came from only 2,549 logical nets once the buffers were traced back
to their drivers, and 1,273 of those crossed twice. With the buffers taken
out, 597 nets crossed the line in the south strip, 383 in the north strip
and about 500 went to both. Most of the buffers came from timing-driven
global placement. It inserted 11,641 buffers at an overflow of 0.63 and
kept them, so they stayed where the cells were at that early stage::

    [INFO GPL-0101]    Iter: 269, overflow: 0.633, keep resizer changes at: 1
    [INFO RSZ-0038] Inserted 11641 buffers in 2209 nets.

The specification gives each strip about 1,020 wires past the column's
corner and 40 um of height for them. The flow had used 30 um, to keep the
west column narrow.

Fix
---

``GPL_KEEP_OVERFLOW = 0`` keeps the placer's repair virtual, so the repair
after placement buffers the nets where the cells end up. The strips are
40 um, as the specification plans. The die is now 648.22 x 405.14 um,
still 1.6 times as wide as it is high, and the west column is 104.47 um
wide. The bump feed points in ``signoff/keta_mrp.toml`` were written again
for the new die (``make top-feed-points``).

Result
------

Setup at SS with ideal clocks and parasitics estimated from placement
(``make top-timing``):

=====================  ==============  ==============
Figure                 top-place-6     top-place-10
=====================  ==============  ==============
WNS                    -3,134 ps       -1,496 ps
TNS                    -7,514,030 ps   -2,499,872 ps
Cells                  77,739          65,258
SLVT                   7.3%            9.1%
=====================  ==============  ==============

The worst path now runs from the core reset synchronizer through about 40
buffers to the ``rst_n`` pin of ``u_slice4`` (-1,496 ps), and the next are
the final merge (-1,110 ps) and the tenant state (-840 ps). Hold at SS is
met with ideal clocks, and the worst path at FF is a strip merge's pair
register at -29 ps. The placement and floorplan checks (``make top-check``)
pass. Global routing after the clock tree is in top-route-3.
