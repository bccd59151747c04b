top-route-3: the top through global routing, and a detailed route that ran out of memory
========================================================================================

The run continues from the placement of top-place-10 (40 um strips, no
buffers kept from early placement) with the RTL of commit 163c6c4 and the
routed slice's views of slice-route-4. It used 4 threads,
``TOP_SETUP_REPAIR=0`` and ``SKIP_INCREMENTAL_REPAIR=1``, so setup is not
repaired after placement and the timing below is that of the placed logic.

Scan chains by leaf net
-----------------------

After the tree of top-route-2, 9,700 of the 10,130 hold buffers sat on scan
inputs, because the chains from placement changed leaf clock net at almost
every link. The clock tree stage now stitches the top's five own chains
again, one leaf net after another, as the slice's flow does. Chains 16 to
19 take the core's leaf nets in four bands from the south edge::

    Scan chain 16 restitched: 2800 flops on 151 leaf nets
    Scan chain 17 restitched: 2798 flops on 340 leaf nets
    Scan chain 18 restitched: 2797 flops on 275 leaf nets
    Scan chain 19 restitched: 2789 flops on 248 leaf nets
    Scan chain 20 restitched: 72 flops on 8 leaf nets
    [INFO RSZ-0032] Inserted 1851 hold buffers.

Global routing
--------------

Global routing needed 11 of its 30 overflow iterations and ended without
overflow, in 16 minutes with pin access::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total         14393957       2848749           19.79%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1806506 um

After five iterations 12,913 tracks still overflowed, against 103,884 in
top-route-2. None of them were in the strips. The rest were vertical, over
the first two slice columns and in the west column, where the repair after
placement had buffered the slot, verdict and configuration buses from the
south strip across the array to the north row on M7.

The stage report script had read the routing guides for parasitics at this
stage, but OpenROAD takes none from them (GRT-0008), so its first report
of 5_1_grt had no wire delays and was discarded. The script now refuses
that stage, and the figures below come from the clock tree database with
parasitics estimated from placement and from the routed database.

After the clock tree, at each corner in a session of its own (``make
top-report TOP_STAGE=4_cts``, clock wires estimated at M6):

==================================  ===============  ===============
Figure                              top-route-2      top-route-3
==================================  ===============  ===============
Setup WNS at SS                     -3,502 ps        -1,655 ps
Setup TNS at SS                     n/m              -2,926,123 ps
Hold WNS at SS, FF                  +11 ps, n/m      +26 ps, +10 ps
Hold buffers                        10,130           1,851
Cells, utilization                  91,621, 76.8%    70,387, 68.4%
SLVT, LVT, RVT                      6.4, 33.7, 59.9  8.7, 29.9, 61.4
Slice registers against the top     n/m              +12 to +41 ps
==================================  ===============  ===============

The utilization counts the slices' area with the top's cells, against the
core. The slices' registers are their clock pin's arrival plus the
abstract's insertion delay (319.4 ps at SS).

Detailed routing
----------------

The first detailed route ran on 4 threads beside the slice's own detailed
route on 8. Its first pass reached half of the die in 24 minutes with
22,806 violations, then made no progress for 25 minutes while its memory
grew to 30 GB, and the kernel's out-of-memory killer ended it::

    Completing 50% with 22806 violations.
    elapsed time = 00:24:29, memory = 26682.20 (MB).
    Command terminated by signal 9
    Elapsed time: 51:49.10[h:]min:sec. ... Peak memory: 30425268KB.

The top's detailed route must therefore run with the machine's memory to
itself. The clock tree of this run also held clusters of the tree
builder's own cells, up to 52 dummy loads and 38 BUFx24 in single 20 um
squares of the column, with double-spaced nets, as the slice's tree had
before its detailed routes stalled. Run top-route-4 builds the tree again
with the slice's smaller cells and no dummy loads.
