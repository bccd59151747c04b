top-place-22: repeater slots for the clock trunk in the middle seam
===================================================================

The trunk's north branch rises 366 um through the middle seam, where no
row stood, so it had no repeater: 825 ps of slew at its north tap after
top-route-15's tree, 196.9 ps of clock slew at TT on the routed top of
top-route-9, and on top-route-21's tree the north slices were clocked
255 ps after the south ones, the latest group, to which all others were
padded. A branch through the column with repeaters was slower still
(top-route-20).

After the rows are cut, the floorplan now adds four stacks of three rows,
91 sites (4.9 um) wide, in the middle seam, evenly spaced between the
strips' centres, with a hard placement blockage over each
(``trunk_slots.tcl``, ``TOP_TRUNK_SLOTS``). The tree stage removes the
blockages and places one trunk repeater in each slot, and the step that
moves cells off the slice array leaves a cell in a slot alone. The
floorplan check now passes rows and cells in the seams only as the trunk's
slots and repeaters in the middle seam; its committed bad case gains a
slot in another seam, and it failed top-place-21's placement, which has no
slots.

The power grid's followpins on M1 and M2 reach every slot row, with via
stacks to the seam's M5 stripes for both supplies (read on the floorplan
database by a script).

The run built the floorplan and placement again from top-place-21's netlist
(work folder q50w, the flow of the commit that adds this record but with
``TOP_GATE_LATENCY`` 0, 4 threads).

=================================  ===================  ===================
                                   top-place-21         top-place-22
=================================  ===================  ===================
WNS, TNS (ps, SS, ideal)           -24.0, -162.1        -16.1, -31.1
Cells                              56,895               56,862
SLVT share                         10.4%                10.2%
=================================  ===================  ===================

The placed figures move within the noise of a new global placement; the
slots hold no cell before the tree. Its tree and global routing are
top-route-22 and -23.
