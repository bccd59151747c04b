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

Global routing
--------------

The stage took 59 minutes at twelve threads and ended with no overflow
(1,881,476 um of wire, 828,843 vias). Before its sizing it moved 127
clock gates' branches and 167 registers later (``gate_skew.tcl``, 733
delay buffers), which left 73 endpoints against 713 without moves on
top-route-32's tree. Its own repairs and the stage's report on the router's
parasitics (``5_1_grt_timing.rpt``):

=====================================  ==================  ==================
                                       top-route-32        top-route-35
=====================================  ==================  ==================
Sizing: before, after                  -121.7, -1.3 ps     -108.2, -37.4 ps
                                                           (2 endpoints)
Hold repair: before, after             -104.0, -21.2 ps    -95.1, -13.3 ps
                                       (43 min)            (28 min)
Cells moved off the slice array        319                 245
Setup WNS, TNS at SS (stage end)       -19.2, -30.9 ps     -38.4, -504.5 ps
Worst setup path                       ``u_slice1`` into   ``u_regs.u_core.
                                       strip merge 0       gen_ring_bank[29].
                                                           empty`` to
                                                           ``u_move_control.
                                                           move_open``
Hold WNS, TNS (stage end)              -21.7, -123.4 ps    -29.2, -2,458.6 ps
Worst hold path                        scan inputs         ``u_slice4`` into
                                                           strip merge 2
Overflow                               0                   0
=====================================  ==================  ==================

The worst setup path is the end of the grant loop: a ring's empty flag in
the register block, the scheduler's grant, the move control's next states
and the 16-way OR into ``move_open``, 25 cells, nearly all SLVT. Sizing
stalled on it and on one other endpoint. The hold TNS grew from -62.7 ps
after the hold repair to -2,458.6 ps after the cells were moved off the
slice array and legalized (3,058 um of displacement in all). The report
also lists slew misses of up to 586 ps at SS, led by the spill streamer's
word registers, as on top-route-33. Timing is not near enough to start the
detailed route, so this run stops at global routing.
