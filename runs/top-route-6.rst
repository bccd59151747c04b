top-route-6: the top routed to GDS in one detailed pass
=======================================================

The run takes the placement of top-place-17 (RTL and flow of commit
c212fa9, placed on 6 threads with the placed slice's views) through the
clock tree, global and detailed routing and the final stage, with the flow
of commit 95d1221 and the routed slice's views of slice-route-6. The clock
tree and global routing ran on 8 threads, with ``TOP_SETUP_REPAIR=0`` and
``SKIP_INCREMENTAL_REPAIR=1`` as in top-route-5, so no setup repair was
done after placement. The aim was a complete first pass, however dirty,
so that the GDS, sign-off, flat timing and hand-off views exist.

Clock tree
----------

The trunk was balanced on the routed slice's insertion delay of 306.9 ps
with 47 delay buffers. Hold repair added 1,701 buffers::

    Clock after the trunk  column  734.9  ...  u_slice0  762.4 ... u_slice7  615.4 ps
    Clock balanced         column  771.5  ...  u_slice0  785.0 ... u_slice7  767.7 ps

From ``make top-report TOP_STAGE=4_cts``, one corner a session:

=================================  ==============  ==============
Figure                             top-route-5     top-route-6
=================================  ==============  ==============
Setup WNS at SS                    -1,360 ps       -658 ps
Setup TNS at SS                    -1,450,367 ps   -239,423 ps
Setup WNS at FF                    -334 ps         met (+58 ps)
Hold WNS at SS, FF                 +10, +10 ps     +10.3, +9.8 ps
Hold buffers                       1,377           1,701
Cells, utilization                 70,169, 68.2%   69,904, 68.3%
Top's mean clock arrival at SS     719 ps          735 ps
=================================  ==============  ==============

The SLVT share is 8.7%. The clock report finds 37 port registers outside
the window of 30 ps round the top's mean. Eight are the slices' clock
pins, read without the slice's own insertion delay (292 to 326 ps early),
and 29 are flops of the request port and the reset synchronizers, 31 to
36 ps late. The spill streamer's word flops, 52 to 55 ps early in
top-route-5, are inside the window now.

Setup repair trial
------------------

A setup repair pass (``repair_timing -setup`` with the flow's settings) on
a copy of the clock tree database took 28 minutes and gave::

    [INFO RSZ-0051] Resized 2091 instances: 214 up, 0 up match, 0 down, 1877 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    WNS -660.6 ps to -229.1 ps, TNS -270,191 ps to -77,665 ps,
    failing endpoints 1,996 to 1,361

After it the worst unit pairs are the slice boundary (strip merge 3 into
``u_slice7``, -229 ps, and slice reports into the strip merges, -187 ps),
the spill streamer into the request buffer (-202 ps) and the final merge's
paths (-164 ps into strip merge 3, -120 ps within). The final merge, which
set WNS at placement, is no longer the worst. The copy was not routed. The
next route should repair setup after the tree.

Global routing
--------------

The flat margin of 0.25 was raised to 0.6 on M2 and 0.45 on M3 to keep pin
access free, where top-route-5's first pass had most of its violations.
The router still had overflow after 30 extra passes, began to drop the
clock nets' spacing rule, and was stopped. With 0.4 on M2 and 0.3 on M3 it
ended without overflow after 12 extra passes, in 6.6 minutes::

    M2             2135096        650561           30.47%             0 /  0 /  0
    M3             3164214        803899           25.41%             0 /  0 /  0
    Total         13680065       2935081           21.46%             0 /  0 /  0

Detailed routing
----------------

The first attempt ran on 10 threads, for three passes. Its first pass
went faster and with fewer violations than top-route-5's (22,470 at 80%
against 27,883), but at 38.5 GB it was killed for memory 40 minutes in,
while a sign-off run of the function checks started beside it::

    Completing 80% with 22470 violations.
    elapsed time = 00:40:25, memory = 38542.46 (MB).
    Command terminated by signal 9

The route was started again on 8 threads. Killed for memory a second time
(38.9 GB, 44 minutes in, with other jobs on the machine), it was run a
third time on a machine left to it, and its first pass ended in 43.6
minutes with 35,450 violations, against 42,053 on the padded placement of
top-route-5 and 51,536 on the unpadded one::

    [INFO DRT-0199]   Number of violations = 35450.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5 ...
    Metal Spacing      255    862      0   2617      0    778      0    336
    Short                0   2678    141   1174     42    745     36    349
    eolKeepOut           0   9135      0   1715      0   1648      0    210
    [INFO DRT-0267] cpu time = 05:11:11, elapsed time = 00:43:36, memory = 34491.89 (MB), peak = 38505.55 (MB)

M2 and M3 still hold 25,000 of them (eolKeepOut, shorts and spacing), so
the margins moved wire up (M2 from 370,901 to 359,435 um, M3 from 414,468
to 469,234 um) without clearing pin access in the packed column. The
router's ``-droute_end_iter 1`` runs a second pass as well, which in
top-route-4 had taken 30 minutes for a fifth of its work, so this run was
stopped at the start of that pass, and the route was run once more with
``DETAILED_ROUTE_END_ITERATION=0``, which ends after the first pass and
writes the database with its violations.

The first pass ended at 07:44 with the same 35,450 violations and wrote
its database. The script then called ``make top-final`` in the main
checkout, where the RTL of top-size-1 had been merged in the meantime, so
make saw newer sources and began the flow again from synthesis. It was
stopped in placement. The routed database was kept, and the final stage
and GDS were started from a checkout of the routed commit with ORFS's own
``do-`` steps, which check no dependencies. Those steps and sign-off of the
routed top had not ended when this record was written, so no GDS, routed
timing, DRC, LVS, IR drop or flat timing comes from this run yet.
