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
