top-route-27: detailed route of top-route-26's global route
============================================================

Top-route-26's global routing database (work folder q51c, the flow of
692e181, RTL of 4f561a5) through the flow's stock detailed route with its
64-iteration limit, at eight threads. It is the first detailed route of
the rebuilt clock tree (top-route-20 to -26). Other runs of four threads
and CI shared the machine during it.

Detailed routing
----------------

The route ended clean after seven iterations in 5 h 8 min, at a peak of
37.0 GB, and ``check_antennas`` finds no violation:

=========  ==========  =========
Iteration  Violations  Time
=========  ==========  =========
0          31,322      65.4 min
1          5,060       108.5 min
2          3,686       77.6 min
3          159         41.8 min
4          7           7.3 min
5          1           3.1 min
6          0           4.0 min
=========  ==========  =========

Iterations 0 to 3 ran 26 to 44% longer than top-route-11's, beside runs
of four threads and CI. The routed top has 1,704,395 um of wire (M2
322,296, M3 354,383, M4 434,068, M5 300,358, M6 192,756, M7 100,532 um)
and 909,381 vias.

Routed timing
-------------

``report_stage.tcl`` on the routed database with its own extraction, one
corner a session, both side by side (as ``make top-report
TOP_STAGE=5_2_route`` runs them one after the other), before any repair
after routing:

==================================  ==================  ==================
Figure                              top-route-11        top-route-27
                                    (old tree)          (new tree)
==================================  ==================  ==================
Setup WNS / TNS at SS               -546.2 / -213,028   -63.4 / -2,165.3
Setup WNS at FF                     +25.9               +210.9
Hold WNS at SS, FF                  -135.0, -163.7      +0.5, -20.7
Hold TNS at FF                      n/m                 -37.9
Top registers' mean clock arrival   n/m                 778.5 ps
Slice registers against that mean   n/m                 -84.0 to -14.3 ps
==================================  ==================  ==================

The worst setup paths run from strip merge 3 into the final merge
(``pair_seq[30]`` to ``order_early[1][0]``, -63.4 ps), from ``u_slice5``
into strip merge 2 (-52.1 ps), and inside tenant state (-48.9 ps). The
worst hold path is the one that global routing could not mend, from
``even_search`` to ``held_index[12]`` in strip merge 0 (-20.7 ps at FF),
both on one leaf net 190 um long; top-route-29's leaf split removes that
net. The slices' registers are clocked 14 to 84 ps before the top's mean,
since the trunk was balanced on placement parasitics, so the slices' port
registers lie outside the 30 ps window.

Repair round
------------

``make top-route-repair`` (the flow of 8d79056) started on a copy of this
database (work folder q51cR, 6 threads). Its clock balance on the extracted
clock nets brought the strips and seven slices to 826 to 848 ps against the
column's 831.5 ps, but put ``u_slice0`` at 1,083.8 ps, 252 ps late, with
36 delay buffers at the slices. That overshoot would have set slice 0's
paths hundreds of ps off, so the round was stopped before its setup repair
ended, and nothing of it was routed.

The balance learns a chain's step from its first buffer. A script that ran
the balance's steps for ``u_slice0`` alone on this database, with the
report's extraction, printed::

    start u_slice0 721.0 column 831.5
    chain of 1: u_slice0 721.0 -> 729.0
    chain of 13: u_slice0 729.0 -> 1058.5

The first buffer added 8.0 ps and each further buffer of the chain about
25 ps. Besides its own delay the first buffer puts its small input on the
routed net in place of the trunk buffer's, which is taken to speed that
net; this was reasoned and not measured apart. From 070817f the balance learns the step from
the second buffer; the same script then gave 721.0, 729.0, 754.4 and, with
three more, 830.4 ps against the target of 831.5 ps.

The round then ran again on the same copy with that balance (the flow of
070817f, 4 threads, 16 minutes), up to its incremental global route:

==========================================  =====================
Step                                        Figures
==========================================  =====================
Clock balance                               slices 826.3 to 848.0,
                                            strips 838.6 and 840.0,
                                            column 831.5 ps; 3 delay
                                            buffers at the strips,
                                            26 at the slices
Slew and capacitance (``repair_design``)    57 slew misses, 30
                                            buffers, 20 resized
Setup by sizing: before, after              -103.0 ps (226
                                            endpoints), +0.1 ps
                                            (225 resized, 10 clones,
                                            27 pin swaps, 8 minutes)
Hold: before, after                         -22.8 ps, +1.4 ps (191
                                            buffers)
Cells new or resized, nets to route again   477, 1,175
==========================================  =====================

These figures rest on the extraction of the unrepaired route, with the
round's new and changed nets read as wire load models (EST-0027), so they
hold only once those nets are routed. After the balance, which moved the
north strip and the slices later by up to 110 ps, setup started at -103.0
ps on ``u_tenant_state.next_full[11]``, against -63.4 ps before it; the
paths behind that change were not read.

The round's detailed route of the 1,175 nets (``route_repair_drt.tcl``, 8
threads) started beside signoff's full run of this route. Its pin access
took 4.4 minutes, and in its first iteration it grew to 37.5 GB, as much as
a full route, and the kernel stopped it for memory after 20 minutes. So
routing only the changed nets takes about as much memory as a full route,
and needs the machine to itself; the repaired database was not routed.

Sign-off of the clean route
---------------------------

Fill, the final report and the GDS ran on this database as the router left
it (10 minutes), and signoff's full run read it with the flow of f65c5ac,
from a second checkout of the repository (-j 6, 89 minutes)::

    SIGNOFF FAIL keta_mrp (not signed off): 21 passed; failed: placement, lvs,
      levels, record; open: slack, clocks, electrical, goals

==================  ==================================  ==================================
Check               top-route-11 (old tree)             top-route-27 (new tree)
==================  ==================================  ==================================
routing             0 violations, 0 opens, 0 shorts     passed
drc                 0 judged markers                    passed (3 of 3 items)
lvs (traced)        0 shorts, 0 opens                   0 shorts, 0 of 70,456 nets open;
                                                        4 n-wells with no tap (failed)
placement           passed                              48 cells on untapped wells (failed)
setup at SS         -546.2 ps                           -63.4 ps, 115 endpoints
hold at TT, FF      -150.2, -163.7 ps                   -5.6, -20.7 ps
hold in shift, SS   n/m                                 -80.8 ps (``scan_in[16]``)
slew, SS            2,249 pins over                     326 pins over
clock slew, TT      196.8 ps                            357.4 ps, 95 of 12,762 pins over
==================  ==================================  ==================================

The untapped wells are those of the trunk's slot rows in the middle seam,
which the floorplan adds after the tap cells (``trunk_slots.tcl``); from
73a8afe each slot row gets a tap. The worst slews are the split clock
gates' test enables (891 ps at SS), which joined one leaf of the scan
enable's tree (8d85e4e builds that tree after the split), and the worst
clock slew is on the builder's strip leaf nets, which top-route-29's split
shortens. ``scan_in[16]`` and ``scan_in[20]`` meet logic with no input
buffer. The clocks check passed its other 14 items, the port registers'
window among them.

Levels failed because the checkout that ran signoff holds no run of the
slice's own in its build folder, so the slice's full run (SIGNOFF PASS on
5657ddc) was not found; for the same reason the power figure (14.5 mW)
leaves out the eight slices, and record failed against top-route-9's row
in ``runs/signoff.csv``, which this run did not renew.
