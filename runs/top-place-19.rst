top-place-19: regions for the final merge and both strips
==========================================================

The RTL is the frozen one of 4f561a5, the netlist that of top-route-13
(synthesized again only into its database, with the constraints of
078861f, whose slew limit top-route-13's placement had not yet read), the
slice abstract that of slice-route-6, and the flow that of the commit that
adds this record. Every placement ran on 4 threads from the same
floorplan.

Why
---

top-route-13's worst placed path (-83.3 ps) lay inside the final merge,
from a landing flop of the sequences through the pick to a result flop,
with three wires of 105 to 160 ps along the column. The merge's cells were
spread over 290 um of the column's height: the landing flops of each pair
beside the strip that feeds it (handles of pairs 0 and 1 at y 345 um, of
pairs 2 and 3 at y 58 um, every sequence at y 57 to 74 um) and the result
flops near the result port (y 305 um), so the one-cycle pick of stage 10
crossed the column twice.

What changed
------------

- The final merge and the unnamed gates in front of its flops (5,614
  cells, 870 um2 at synthesis) have a region of their own, 60 x 48 um at
  the column's east edge, midway between the strips. The long wires from
  both strips then fall in stage 9, which holds only the early compares.
- The global placer places each region over its bounding box and sees no
  region inside it, so it also filled the merge's region with 5,436 column
  cells, which the detailed placer could not move out (DPL-0017). After
  global placement the column's east part is pressed apart, north of the
  middle northwards and south of it southwards, by about 12%, fading out
  over 20 um to the west (``merge_gap.tcl``).
- A gate between a strip merge's flop and slice pins that only the strip
  feeds belongs in the strip (8 inverters). One left in the column put the
  column's corner on strip merge 1's ``verdict_retire``, with 1.97 ns of
  slew at ``u_slice3`` on this netlist's old constraints.
- A gate that feeds both strips stays in the column (5 gates). One placed
  in the south strip drove strip merge 1 through a 330 um wire across the
  slice array (-138.0 ps).
- Each strip has a region of its own. Without them a flop between the south
  strip and the merge's region was pulled over the slice array and out into
  the north strip (strip merge 3's ``pair_seq``, -290.5 ps).
- With every cell of the core in a region, the flow's port buffers, made
  just before global placement, found no room (GPL-0301). They are made
  after global placement, at their pins (``place_ports.tcl``).
- The regions serve global placement only, and the detailed placement hook
  removes them. With them, the detailed placer moved the merge's cells 10
  um on the median inside their region (a trial on the same database moved
  them 0.1 um without regions) and packed them against the region's edges,
  and the merge's worst path went from met to -314.0 ps. Repair buffers no
  longer need to join a group either.

Results
-------

Setup slack at SS, ideal clocks, placement parasitics with the measured
wire model (1.34 times the platform's capacitance), worst endpoint by unit
(failing endpoints in brackets). The work folders are q50i (top-route-13),
q50k, q50l, q50m and q50n.

==========================  ===============  ==============  ==============  ==============  ==============
Unit of the endpoint        top-route-13     merge region    current SDC,    strip regions   regions off in
                                             only            gate rules                      detailed place
==========================  ===============  ==============  ==============  ==============  ==============
final merge                 -83.3 (12)       -2.0 (1)        +18.5           -314.0 (80)     +15.0
slice pins (far slices)     -44.1 (40)       -83.9 (61)      met             met             met
strip merges                met              -59.7 (5)       -290.5 (5)      -18.9 (3)       -14.6 (2)
tenant state                met              -23.0 (32)      +0.7            -52.1 (84)      -5.9 (5)
move control                -5.9 (4)         -17.8 (6)       -1.5 (2)        -9.0 (11)       -6.9 (2)
other column units          met              met             met             -52.2 (80)      -3.1 (5)
WNS                         -83.3            -83.9           -290.5          -314.0          -14.6
TNS                         -1,358.6         -2,352.1        -702.5          -15,911.7       -54.9
==========================  ===============  ==============  ==============  ==============  ==============

The "merge region only" column ran on the netlist's old constraints without
a slew limit, as top-route-13 did, so its slice pin paths still carry the
unrepaired 2 ns slews; the later columns read the current constraints.

The last column is top-place-19: 56,869 cells, 68% utilization, SLVT 9.7%.
Its worst path runs from ``u_slice3`` into strip merge 1's ``bound_seq``;
the worst hold before the tree is -49.7 ps (strip merge 3), which the tree
stage repairs. The merge's own paths have 15 ps to spare. The placed
picture is ``doc/images/keta_mrp_placed.png`` (``make top-picture``, scaled
to 1,200 pixels).

top-place-20 adds one more change to the placement's buffering, and the
clock tree was built on that run's placement.
