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
Global routing of this database was started in the same session.
