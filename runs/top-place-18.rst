top-place-18: a box for the final merge
=======================================

The RTL is that of commit c212fa9 (top-place-17), and the flow that of
f06e019 with one trial change, which was not committed: the final merge and
the unnamed gates in front of its registers (6,084 cells, 845 um2) were put
in a region of their own, 42 x 44.8 um against the column's east edge at
mid-height, and the west column region was cut around it in three bands
along the rows. Placement used 6 threads and the placed slice's views.

The first attempt cut the column with an upright edge at the box's west
side, and detailed placement failed with cells across that edge::

    [WARNING DPL-0008] Region placement check failed (279).
    [ERROR DPL-0033] detailed placement checks failed.

A cell must lie inside one box of its region, so the column was cut again
in bands whose edges are row edges, and placement then passed. Global
placement reads a region as its bounding box, so the column's cells were
placed over the final merge's box too and moved out by the detailed placer.

Setup slack at SS with ideal clocks and placement parasitics, by unit
pair (failing endpoints in brackets):

=================================  ==================  ==================
Start and end unit                 top-place-17        top-place-18
=================================  ==================  ==================
final merge, internal              -640 (109)          -508 (65)
final merge to tenant state        -345 (239)          met
final merge to request buffer      -233 (283)          met
request buffer to tenant state     met                 -785 (400)
request buffer to context table    met                 -621 (73)
request buffer, internal           met                 -582 (453)
request buffer to scheduler        met                 -570 (200)
``rsp_ready`` to result port       -110 (37)           -279 (58)
WNS                                -640                -785
TNS                                -123,226            -579,157
Failing endpoints                  797                 1,441
Cells after placement              65,242              66,425
=================================  ==================  ==================

The box did what it was for: the final merge's paths to the tenant state
and the request buffer were met, and its own worst path gained 132 ps. But
it pulled the tenant state and the scheduler south towards it (the lowest
tenth of their cells from y 196 to 158 um and from 236 to 195 um), away
from the request buffer in the column's north half (y 216 to 366 um), so
the request buffer's paths to them now set WNS.

The paths also show that placement timing here is read before any setup
repair, since the flow's timing repair comes after the clock tree. The
final merge's worst path starts at an SDFHx1 driving 19 loads (381 ps
slew, 203 ps) into an INVx1 driving 8 (196 ps), and the request buffer's
starts at an SDFHx1 whose output inverter drives 25 fF with a 405 ps slew
(290 ps). A setup repair trial on the clock tree database of top-route-6
(the placement of top-place-17) took WNS from -661 to -229 ps and left the
final merge's own worst path at -120 ps, so placed figures without repair
overstate how far the top is from its clock, and by different amounts for
different units.

The box was taken out again, and the route of top-route-6 started from
top-place-17. A box for the final merge is worth another try only with
the request buffer, tenant state and scheduler placed as one group beside
it, and judged after a setup repair pass.
