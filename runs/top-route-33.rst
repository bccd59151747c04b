top-route-33: detailed route of the mended top
==============================================

Top-route-32's global routing database (RTL of 64126e9, flow of 531e169)
through the flow's stock detailed route with its 64-iteration limit, at
twelve threads (``make top-route TOP_CORES=12``). For about 25 minutes of
its first iteration and again for about 17 minutes of its second, CI ran
beside it; otherwise it had the machine to itself.

Detailed routing
----------------

=========  ==========  =========  ===============
Iteration  Violations  Time       top-route-27's
                                  (8 threads)
=========  ==========  =========  ===============
0          32,337      55.7 min   31,322 in 65.4
1          5,288       89.1 min   5,060 in 108.5
2          3,669       52.3 min   3,686 in 77.6
3          126         25.3 min   159 in 41.8
4          21          5.5 min    7 in 7.3
5          19          6.3 min    1 in 3.1
6          8           4.8 min    0 in 4.0
7          8           4.1 min    -
8          0           13.3 min   -
=========  ==========  =========  ===============

The route ended clean after nine iterations in 4 h 16 min (the stage 4 h
22 min), at a peak of 39.2 GB by the router's count and 40.2 GB resident,
and ``check_antennas`` finds no violation. The routed top has 1,681,299 um
of wire (M2 312,059, M3 341,678, M4 421,502, M5 293,139, M6 196,520, M7
116,398 um) and 927,785 vias, against 1,704,395 um and 909,381 vias on
top-route-27. Twelve threads took about 0.8 times top-route-27's eight for
iterations 0 to 3.
