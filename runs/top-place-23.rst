top-place-23: gate enables repaired against an 80 ps early gate clock
=====================================================================

With the clock gates split to one level of tree (top-route-21), a gate's
clock pin stands 82 ps on the median, 99 ps at most, ahead of the registers
below it. The setup repair at placement now gives the gates' clock pins a
latency of -80 ps and the registers' none, for that repair only
(``TOP_GATE_LATENCY``, now 80 by default). At 240 ps it had left the placed
top at -142.2 ps (top-route-18).

The run placed top-place-22's floorplan again from global placement (work
folder q50y, the flow of the commit that adds this record, 4 threads).

=================================  ===================  ===================
                                   top-place-22         top-place-23
=================================  ===================  ===================
Repair's end, with the latency     n/a                  +0.5 ps, 0 failing
WNS, TNS (ps, SS, ideal clocks)    -16.1, -31.1         -3.0, -3.6
Cells                              56,862               56,875
SLVT share                         10.2%                10.4%
=================================  ===================  ===================

The repair meets every path with the gates' latency in place, and the
placed top with ideal clocks reads -3.0 ps, on a ``move_control`` register;
the scan input to ``u_slice3`` has +12.8 ps. Its tree and global routing
are top-route-24.
