top-route-8: a less dense west column
=====================================

top-route-7's first detailed pass left 47,999 violations, nearly all in the
west column between x = 40 and 100 um, with M2 and M3 leading. Global
placement packed the column's cells into its east 60 um at the target
density of 0.70, and the tree's and hold repair's buffers took the densest
10 um bins to 93% of their area and 2,100 signal pins. The west 30 um of
the column stayed empty. This run placed the same RTL (main at caafc29,
whose RTL is that of top-size-1) at target densities of 0.50 and 0.40,
both on the routed slice's views, and took the 0.50 placement through the
tree, global routing and one detailed pass (8 threads), with the flow of
caafc29 and ``PLACE_DENSITY`` given on make's command line.

Placement
---------

Timing below is read on the routed slice's views for all three
placements, so top-route-7's placement reads worse here (-454.5 ps) than
in its own record, which used the placed slice's views. Bins are 10 um
squares of the column between y = 100 and 300 um.

=====================================  ===========  ===========  ===========
Figure                                 0.70         0.50         0.40
                                       (route-7)
=====================================  ===========  ===========  ===========
Placed WNS at SS                       -454.5       -450.3       -515.6
Placed TNS at SS                       -102,777     -121,348     -135,074
Densest bin                            89%          65%          56%
Most signal pins in a bin              2,176        1,693        1,232
Cell area in the column (um2)          7,497        7,598        7,685
=====================================  ===========  ===========  ===========

At 0.50 the worst paths move from the slice reports and the final merge
into the grant loop: the tenant state's next_full flags feed the context
table, scheduler and request buffer over a column that is now spread
further (-308 ps).

Clock tree
----------

The tree with setup repair was stopped after 46 minutes. Repair spent
about 12 s an iteration on 1,775 failing endpoints and never moved the
worst one, a slice report crossing the die into the tenant state::

    470* | 31 | 240 | 162 | 1 | 33 | +0.0% | -282.997 | -79238.4 | -66839.3 | 1775 | u_tenant_state.next_full\[24\]$_SDFF_PP0_/D

top-route-7's repair took 0.26 s an iteration. The tree was built again
with hold repair only (``TOP_SETUP_REPAIR=0``, 13 minutes), because this
run is about routability and setup repair had added only 257 buffers in
top-route-7. The output register delay buffers of b429754 are in it.

=====================================  ===============  ===============
Figure after the tree                  top-route-7      top-route-8
=====================================  ===============  ===============
Setup repair                           yes              no
Setup WNS / TNS at SS                  -148.9 / -697    -498.2 / -249,180
Hold WNS at SS, FF                     +3.4, +8.2       +9.1, +5.7
Hold buffers                           2,953            2,598
Densest column bin                     93%              77%
Most signal pins in a bin              2,119            1,681
=====================================  ===============  ===============

After the tree the worst pairs are slice 3's room reports into the tenant
state's next_full flags (-694.8 ps, about 500 um of wire from the east end
of the north row), the final merge's record copy to the strips' claims
(-525.9 ps) and the final merge itself (-478.1 ps). The RTL of top-timing-2
changes the last two.

Routing
-------

Global routing ended without overflow (M2 26.7%, M3 22.9% of capacity,
1,808,230 um). The first detailed pass took 39.3 minutes on 8 threads at a
peak of 33.7 GB, and 45.7 minutes when repeated on a busier machine with
the same result:

==============================  ===========  ===========
Figure                          top-route-7  top-route-8
==============================  ===========  ===========
Violations after the first pass 47,999       35,034
Markers in the report           39,850       32,288
Markers in the column (x < 100) 32,608       25,400
Markers on M2, M3               16,894,      16,287,
                                10,977       7,654
==============================  ===========  ===========

A second pass, tried first, stood at 28,026 violations after 13 minutes and
10% of the die and was stopped, since it would have taken about two hours.
The run was then repeated with the first pass alone to get its report and a
database for GDS. Routed after that pass, with no setup repair, WNS is
-1,541.7 ps and TNS -623,222 ps at SS, and hold -23.6 ps at SS and -54.0 ps
at FF.

The picture (``doc/images/keta_mrp_routed.png``) shows the column's cells
spread further west, but its east 40 um carry a solid band of vertical
wiring, the buses between the column and both strips, which pass the
column's corners. Lower density took a quarter of the violations away, and
the rest follow the wires rather than the cells. The next step is to keep
the long vertical and horizontal buses off M2 and M3, for example with the
column's signal routing on M4 and above except for pin access, or more of
M2 and M3 reserved in global routing now that the column has room, and to
judge that at global routing and one pass.

Power and IR drop
-----------------

signoff's power and IR checks ran on this routed top with the bench and
configuration of 5a24036 (the power workload at the signed-off 10 ns
``apb_clk``, and bump feed points that now all land on an M9 strap), while
the layout has the older RTL of caafc29. The workload run passes on it.

=====================  ===========  =========
Check                  Figure       Limit
=====================  ===========  =========
power at TT            200.3 mW     none
IR drop, VDD           1.36%        2.0%
IR drop, VSS           1.79%        2.0%
=====================  ===========  =========

Each slice counts with the 23.32 mW of the slice's own sign-off run. The
worst drops lie inside u_slice5 (VDD) and u_slice7 (VSS). The feed points
of the earlier configuration put the first VDD and last VSS point of every
column 4 um beyond the strap's end, which stopped the IR check until
feed_points.tcl dropped them.

Not run
-------

No full sign-off ran on this routed top, whose RTL is older than the
current one and whose route is not clean. Flat timing was not run.
