top-route-15: clock tree and global routing of top-place-20
=============================================================

The clock tree stage and global routing of top-place-20's placement (work
folder q50o), with the flow of 3b2d2cf, on 4 threads: the tree's clock wire
model at M4 (e1b8049), slew repair after the tree, setup repair, then hold
repair. The func constraints were those of 3b2d2cf, which bound the scan
ports' paths by one core period (1,250 ps).

A second try of top-route-14 on top-route-13's placement (work folder q50j,
the flow of e1b8049) was stopped after 96 minutes, still in setup repair
after the tree (-134.7 ps after 1,450 rounds), once top-place-19 had
replaced that placement. It gave no new figures.

Tree stage
----------

The stage took 81 minutes. The tree took 6 minutes, the trunk put the
column at 1,135.2 ps and balanced the strips' roots and the slices to 1,125.7
to 1,141.2 ps, and the tree builder's own latency balancing inserted 244
delay buffers. Slew repair after the tree inserted 71 buffers in 24 nets.

==============================  ==================  ==================
Setup repair after the tree     start               end (56 minutes)
==============================  ==================  ==================
WNS (ps, SS)                    -371.3              -353.3
TNS (ps)                        -196,952.6          -29,751.3
Failing endpoints               2,540               693
==============================  ==================  ==================

Hold repair then inserted 4,636 buffers. The tree stage's report
(``4_cts_WC.rpt``) reads at SS: WNS -352.4 ps, TNS -32,355.6 ps, hold +13.2
ps; at FF setup +51.9 ps and hold +0.3 ps.

The worst path is ``u_slice3`` to ``scan_out[7]``, 1,602 ps against the
bound of 1,250 ps: the north slices' chains now run by the column's corners
(top-place-20), about 1,300 um. Nothing reads these paths in func, and the
bound was raised to two core periods in 91e3716, after this run.

Worst setup slack by unit pair after the tree, with the clock skew of that
path (launch minus capture latency, ps):

=========================================  ==========  =========  ======
Launch unit to capture unit                worst (ps)  endpoints  skew
=========================================  ==========  =========  ======
tenant state, internal (clock gate enable) -142.5      193        +321.0
request buffer to result port              -110.5      34         +120.2
``u_slice3`` to tenant state               -104.8      13         -196.4
``u_slice3`` to move control               -104.0      16         -216.7
reset release to ``u_slice7``              -102.0      1          +484.6
tenant state to request buffer             -99.8       82         +220.1
``u_slice3`` to strip merge 1              -88.3       41         -185.1
=========================================  ==========  =========  ======

Most of the column's losses are clock gate enables. A gate's clock pin sits
above its gated branch in the tree: in top-route-16, whose tree is this
run's (the same trunk figures and delay buffers), a tenant state gate's
clock pin is at 863.3 ps, 241 ps ahead of the registers' mean of 1,104.5
ps, while the enable's launch register is at 1,203.3 ps; with ideal clocks
at placement these paths met. The slices' clock pins are 308 to 330 ps ahead
of the top's mean, by the slice's own insertion (306.9 ps), which the
slice's views count in their output delays, so the skew read at the pins
(about -190 ps) is not what the slice outputs lose; why they miss by about
100 ps was not traced.

Global routing
--------------

The router took 2.5 minutes without overflow (1,840,279 um). On its
parasitics (``5_1_grt_timing.rpt``):

==============================  ==================  ==================
                                after the tree      global routing
==============================  ==================  ==================
WNS (ps, SS)                    -352.4 (scan_out)   -377.4 (scan_out)
Worst register path             -142.5              -244.0
TNS (ps)                        -32,355.6           -81,239.4
Hold (ps, SS)                   +13.2               -116.9
==============================  ==================  ==================

The worst register path at global routing is the grant loop, from the
tenant state's ``at_quota`` into the scheduler's ``record_kind``. Hold
misses lie on the slices' outputs into the strip merges (``u_slice4`` to
strip merge 2, -116.9 ps) and on strip merge 0 into the final merge's
landing flops (-72.5 ps). top-route-12 read -393.9 ps, TNS -68,111 ps and
hold -287.2 ps at the same stage.

No detailed route was started: timing at global routing is not near its
target. top-route-16 compares the tree stage and global routing without
setup repair in between.
