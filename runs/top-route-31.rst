top-route-31: the mended top's clock tree
=========================================

The tree stage of ``make top-grt TOP_CORES=8`` on top-place-26's
placement (RTL of 64126e9, flow of c9cf926), run again after the slot
blockage fix that top-place-26 records. It took 28 minutes and opened all
four trunk slots::

    Trunk slots opened: 4
    Clock the trunk, balanced column  790.8  clkstrip_root_north  789.8  clkstrip_root_south  805.9  u_slice0  820.2 ...
    Clock balance the trunk: slice insertion 306.9 ps, delay buffers 6 ahead of the column tree, 19 of the strips, 42 of the slices
    Leaf nets split: 84, the widest spanning 211.9 um, with 147 new buffers

Setup repair after the tree started at -146.0 ps with 1,255 endpoints
missing (led by ``u_move_control.hold_search[29]``) and ended::

    final |      52 |    1348 |       17 |      3 |    20 |    -0.0% |  -66.024 |   -41864.3 |    -8676.1 |    383 | u_strip_merge3.pair_seq\[39\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

and hold repair inserted 2,639 buffers and ended at +10.0 ps, with 156
cells moved off the slice array afterwards.

=============================================  =============  =============
                                               top-route-26   top-route-31
=============================================  =============  =============
RTL                                            4f561a5        64126e9
Setup after the tree's repair (ps, SS)         -124.5         -66.0
Endpoints missing, TNS (ps)                    -, -1,476.3    383, -8,676.1
Hold buffers                                   2,336          2,639
Hold after repair (ps)                         +9.9 at FF     +10.0, own view
Tree stage's time                              46 min         28 min
=============================================  =============  =============

The figures of top-route-31 are the repair's own last lines, not a report
of the tree's database at each corner, which was not run; top-route-26's
are from its report. Its global route had started when this record was
written and is not recorded here.
