slice-route-1 to -3: the first routed slice
===========================================

The RTL and floorplan are those of slice-place-1. Three runs took the slice
from placement through the clock tree and routing, and the third reached GDS.

The first two stalled in detailed routing
-----------------------------------------

slice-route-1 used the tree builder's own settings, and slice-route-2 its
BUFx8 tree and BUFx6f leaf buffers. Both passed global routing with no
overflow and a peak layer use of 41% (M3), but detailed routing crawled at
25 to 30 minutes a pass on eight threads, with 16 to 19 GB of memory:

==========  =======  ======  ======  ======  =======  ==============
Run         Initial  Pass 1  Pass 2  Pass 3  Pass 8   Stopped
==========  =======  ======  ======  ======  =======  ==============
route-1     19,430   4,578   3,756   686     67       after 3.5 h
route-2     n/a      5,367   4,112   1,496   not run  after 2.5 h
==========  =======  ======  ======  ======  =======  ==============

Every marker of route-2's report lay in one 20 x 20 um patch at x = 60 to
80 um and y = 130 to 150 um, which is the ring table next to the pin edge.
There, the ring records of 32 lists sit behind 160 clock gates of 11 or 17
flops each. The tree builder gave each of these small branches a tree of its
own, about five buffers and three dummy loads, so the clock alone added
1,225 buffers and 600 dummy loads to the slice. After the tree, the 10 um
bin at (60, 140) was 80% full and held 98 clock cells, against 55% before.
The gates themselves were up to 20 um from their flops, where the enable
logic and the clock pin had pulled them.

Fix
---

Before the tree is built, every clock gate moves to the middle of its flops.
The 172 gates of at most 24 flops drive their flops without a tree, and the
tree builder skips their nets (``set_cts_config -skip_nets`` takes the
timer's net names, with the brackets unescaped). The tree is built without
dummy loads::

    Clock gates in LVT at their flops: 200, of which 172 drive their flops unbuffered
    Clock trim: 38 gates raised, 121 buffers on 200 gated branches, worst branch 29.3 ps off

The clock now has 708 buffers, and the fullest 10 um bin is 68%.

slice-route-3 (commit b798253)
------------------------------

Detailed routing converged in 41 minutes, and the run reached GDS in 55:

=============================  ===========  ===========
Figure                         route-2      route-3
=============================  ===========  ===========
Clock buffers and dummy loads  1,825        708
Fullest 10 um bin after CTS    80%          68%
Markers, initial               n/a          15,913
Markers after pass 1           5,367        2,612
Markers after pass 2           4,112        2,138
Markers after pass 3           1,496        49
Markers at the end             stopped      0 (pass 6)
Detailed routing               stopped      41 min, 16.6 GB
=============================  ===========  ===========

signoff's full run on it (12 minutes) gave setup slack of +84 ps at SS in
func, hold +8.6 ps at SS and +5.4 ps at FF, 31,569 cells at 54.1%, SLVT
16.2%, a static drop of 0.33% against 0.9%, 23.3 mW on the workload, clean
DRC and LVS, and 95.6 ps of clock skew with 306 ps of insertion delay at SS.

It failed four checks, and missed the record:

- clocks: clock slew 121 ps at TT against 60 ps, at 1,549 of 7,241 clock
  pins. An ICGx2 can't drive its 11 to 22 flops without a tree.
- electrical: ``scan_out[0]`` and ``scan_out[1]`` hang on the chains' last
  flops, whose outputs also feed logic, with no port buffer.
- slack: hold in shift, -11.4 ps at SS and -9.9 ps at FF, from
  ``slot_handle[0]``. The shift budget gave inputs a minimum delay of 0,
  where func gives them 20 ps, and the flow repairs hold in func only.
- mutants: 7 of 30 (23%) and 8 of 20 in control logic. The slice is tested
  only through the top's bench.

What changed for the next run
-----------------------------

Only the 128 ring gates of 11 flops now drive their flops alone, as ICGx5.
A what-if on the routed database (ring gates swapped, parasitics kept) gave
93 ps at most, all of it on the 22-flop cursor branches that were still
ICGx2, and 62 ps on 17 flops behind an ICGx5, so every larger branch gets a
tree again. The chain restitch puts a BUFx2 between each chain's last flop
and ``scan_out``. The shift budget's minimum input delay is 20 ps as in
func, since the same flops and wires drive the slice's inputs in both
modes. The slice's mutants stay open.
