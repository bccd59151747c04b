top-route-4: a smaller clock tree, and the top's first detailed routing pass
===========================================================================

The run repeats top-route-3 from its placement (top-place-10) with one
change to the clock tree stage. The tree builder now uses BUFx8 at the root
and in the tree, BUFx6f for the sink clusters and no dummy loads, as the
slice does. In top-route-3 it had used BUFx24 throughout with dummy loads,
and put up to 52 dummy loads and 38 tree buffers in single 20 um squares of
the west column. The run used 4 threads up to global routing and 6 for
detailed routing, again with ``TOP_SETUP_REPAIR=0`` and
``SKIP_INCREMENTAL_REPAIR=1``.

Clock tree and global routing
-----------------------------

The tree builder placed 1,712 buffers, against 1,541 BUFx24 and the dummy
loads before, and hold repair needed 1,563 buffers. Global routing ended
without overflow after 9 of its 30 iterations, in 12 minutes.

From ``make top-report TOP_STAGE=4_cts`` (placement parasitics, clock wires
at M6, one corner a session):

====================================  ==============  ==============
Figure                                top-route-3     top-route-4
====================================  ==============  ==============
Setup WNS, TNS at SS                  -1,655 ps,      -1,674 ps,
                                      -2,926,123 ps   -2,898,110 ps
Setup WNS at FF                       -892 ps         -885 ps
Hold WNS at SS, FF                    +26 ps, +10 ps  +21 ps, +10 ps
Hold buffers                          1,851           1,563
Cells, utilization                    70,387, 68.4%   69,714, 68.2%
Top's mean clock arrival at SS        697 ps          726 ps
Slice registers against the mean      +12 to +41 ps   -3 to +11 ps
====================================  ==============  ==============

Detailed routing
----------------

The first pass of detailed routing took 62 minutes on 6 threads and left
37,975 violations. It spent 25 minutes between 50% and 60% of the die and
10 minutes between 70% and 80%, and used up to 30 GB::

    Completing 50% with 21895 violations.
    Completing 70% with 30278 violations.
    Completing 100% with 37975 violations.
    [INFO DRT-0195] Start 1st optimization iteration.

The run was still in its later passes when these records were written, so
its violation count at the end, the antenna repair, fill, GDS, the routed
timing and sign-off of the top are not known from it. Where the
violations lie has not been read yet, because the router writes its report
only at the end.
