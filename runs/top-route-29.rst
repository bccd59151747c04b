top-route-29: long leaf nets split after the tree builder
===========================================================

Top-place-25's placement (work folder q51f, 4 threads) through the tree
stage with setup and hold repair, with the flow of the commit that adds
this record: every leaf net of the tree whose loads span more than 40 um
is split after the tree builder into groups within 40 um, each on a copy
of the leaf buffer at its centre (``clock_leaves.tcl``, ``TOP_LEAF_SPAN``
40, ``TOP_LEAF_SINKS`` 16).

The split
---------

The tree stage's log::

    Leaf nets split: 89, the widest spanning 191.2 um, with 177 new buffers

Clock slew at the registers
---------------------------

The same script as in top-route-28 (outside the flow), at SS on the tree's
wire model, at register clock pins:

=============================================  ============  ============
                                               top-route-26  top-route-29
=============================================  ============  ============
Drivers with a register clock pin over 60 ps   21            0
Worst register clock pin slew                  206.0 ps      51.2 ps
=============================================  ============  ============

The worst are now strip leaf nets of the builder's own with 18 to 22
loads each (43 to 51 ps). The specification's limit of 60 ps is at TT
on the routed top, which this run does not reach.

Timing after the tree
---------------------

``make top-report TOP_STAGE=4_cts`` on the tree database:

========================================  ============  ============
                                          top-route-26  top-route-29
========================================  ============  ============
Top registers' mean clock arrival         771.3 ps      775.7 ps
Worst path                                -124.5 ps     -123.9 ps
Worst register path                       +0.2 ps       -24.3 ps
TNS                                       -1,476.3 ps   -2,071.1 ps
Hold at SS, FF                            +19.4, +9.9   +10.2, +9.4
Hold buffers                              2,336         2,787
Tree stage's time                         46 min        58 min
========================================  ============  ============

The worst path is still ``u_slice7``'s outputs into move control. The worst
register paths now end on the request buffer's clock gate enables (-24.3
ps from ``place_held[3]``), which global routing's sizing is left to mend.

Global routing
--------------

The same session took the tree database through global routing with the
flow's repairs (4 threads):

=========================================  ================  ================
                                           top-route-26      top-route-29
=========================================  ================  ================
Before repair: WNS, TNS of the endpoints   -121.0, -14,670   -212.2, -40,646
Hold before its repair                     -101.2            -84.6
Final: WNS, TNS                            -1.6, -1.6        -31.8, -96.3
Final hold (TNS)                           -40.1 (-63.4)     -16.4 (-85.7)
Hold buffers at global routing             6                 110
Cells moved off the slice array after it   598               591
Overflow                                   0                 0
Global route's time                        58 min            61 min
=========================================  ================  ================

Hold now misses by at most 16.4 ps, on ``u_slice2``'s outputs into strip
merge 1 (``pair_handle[17]``), and the strip merge path that top-route-26
could not mend (``even_search`` to ``held_index[12]``, 163 ps of skew on
one leaf net) is gone. Setup is worse: the worst paths end on clock gate
enables, led by the grant loop (``u_tenant_state.at_quota[13]`` to the
ring gate of ``u_context_table``, -31.8 ps), and before the repair the
ring gate's enable missed by 212.2 ps. On the tree databases, with
placement estimates, that gate's clock pin (748.4 against 749.4 ps) and its
launch flop's (815.1 against 812.3 ps) arrive within 3 ps of top-route-26's,
so the split does not move this check there; what makes it worse on the
router's parasitics was not found. No detailed route of this database was
started.

Slew repair on the router's parasitics, a trial
-----------------------------------------------

On top-route-26's global route 404 pins still had more than Liberty's
320 ps of slew on the router's parasitics, though slew had been repaired on
placement estimates. A second slew pass on the router's parasitics was
tried on this run's global routing database (work folder q51fG, 4
threads), as ``grt_slew_repair.tcl`` does it, after the pin access and a
global route of its own (10 minutes, no overflow). That fresh route read
setup -138.2 ps, TNS -14,606 ps and hold -94.9 ps, against the stage's
-31.8 ps and -16.4 ps on the routes that the stage's own repairs had
left, and 405 pins over the slew limit. ``repair_design`` on these
parasitics legalized all 69,666 cells itself in the middle of its pass, and
after 11 minutes it had reached 13,000 of 71,140 nets with 657 buffers, at
a pace of about an hour for all nets, so it was stopped. ``TOP_GRT_SLEW_REPAIR``
stays 0, and the slews at global routing stay open.
