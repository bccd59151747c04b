top-route-35: the top of rtl-2 from synthesis
=============================================

The RTL of rtl-2 (7769ce6), with the flow of 9684ffc and the slice built for
its sign-off on 889b0d1, from synthesis toward global routing in a new build
folder (``make top-grt TOP_CORES=12``), with ``make top-timing`` and ``make
top-check`` on the placed database beside the tree stage. This is the one
layout of the mends of rtl-1 and rtl-2.

Placement
---------

The repair at placement ended at +0.04 ps in its own view (451 cells
resized, 158 buffers inserted, 13 cloned, 18 removed). The placed report,
with ideal clocks and the wire model measured on the routed top, reads::

    u_strip_merge2.pair_seq[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1195.94 1199.15   -3.21 (VIOLATED)
    tns max -12.08
    SLVT    5115 cells   8.6%
    all    59472 cells
    Design area 177965 um^2 68% utilization.

=================================  ===================  ===================
                                   top-place-26         top-route-35
=================================  ===================  ===================
RTL                                64126e9 (rtl-1)      7769ce6 (rtl-2)
WNS (ps, SS, ideal clocks)         -9.3                 -3.2
Cells                              59,339               59,472
SLVT share                         9.4%                 8.6%
Floorplan and scan check           pass                 pass
=================================  ===================  ===================

The floorplan and scan check passes, with 21 chains holding all 12,792
scan flops, three fewer than on 64126e9. Hold at placement has ideal clocks and is not judged.

Clock tree
----------

The tree stage took 26 minutes at twelve threads. It opened all four trunk
slots, split 91 leaf nets (the widest spanning 185.5 um) with 190 new
buffers, and balanced the trunk on the routed slice's insertion of
306.9 ps with 5 delay buffers ahead of the column tree, 19 at the strips
and 42 at the slices. Its own repair's figures, on the tree's wire model:

=================================  ===================  ===================
                                   top-route-31         top-route-35
=================================  ===================  ===================
Setup before the repair            -186.5 ps, 1,255     -188.0 ps, 1,145
                                   endpoints            endpoints
Setup after the repair             -66.0 ps, TNS        -102.5 ps, TNS
                                   -8,676 ps, 383       -17,994 ps, 628
                                   endpoints            endpoints
Worst after the repair             ``u_strip_merge3.    ``u_move_control.
                                   pair_seq[39]``       state[14][0]``
Hold after its repair              +10.0 ps (2,639      +10.0 ps (2,838
                                   buffers)             buffers)
=================================  ===================  ===================

Both repairs start from about the same miss and stop where sizing makes no
more progress. Why this one stops 36 ps further out, on a move state flop
behind the grant loop, was not read from its paths.
