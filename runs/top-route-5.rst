top-route-5: reset release flops, one buffer a row for the slice buses, and the top routed
======================================================================================

The run starts from synthesis on a new machine, with the RTL of commit
70d5916 and the flow of commit eb16345. Placement read the placed slice's
views (written from ``3_place.odb`` of the slice while its own route ran),
and the clock tree and later stages the routed slice's views. The slice
was built again from the same commit and gave the figures of slice-route-5
to the last digit in signoff's full run (SIGNOFF PASS), so both levels
stand on one slice. Placement used 6 threads, and the clock tree, global
and detailed routing 8, with ``TOP_SETUP_REPAIR=0`` and
``SKIP_INCREMENTAL_REPAIR=1``.

Reset release flops
-------------------

In top-place-10 the worst path ran from the core reset synchronizer through
about 40 buffers to ``u_slice4/rst_n`` (-1,496 ps). Every core unit and every
slice now takes its reset from a release flop of its own, one edge after the
synchronizer (21 flops, kept apart in synthesis). The register block, the
result port and the spill streamer stay on the synchronizer, because the
specification has ``rsp_valid`` and ``spill_valid`` fall at the first edge of
a reset, and the bench's resets run failed with the result port on a release
flop::

    resets            4.6 s  BENCH FAIL 5 errors, first at: rsp_valid or spill_valid still high one edge into the core reset

With the three units on the synchronizer the bench passes every run, and the
four-state reset run passes. The worst reset path after placement is now
-36 ps, into ``u_slice7`` through the placed slice's input budget.

Slice buses across the array
----------------------------

The first placement with the release flops gave a WNS of -1,771 ps, at
``u_slice7/verdict_index[2]``. The verdict, slot and configuration buses
leave the west column for slice pins in both rows, and their Steiner trees
were joined over the slice array, where no rows are. The legalizer moved the
repair buffers of those trees off the array, and the net left behind drove
all eight slices from one BUFx24 at the column's north-east corner::

     9  325.35   50.44   61.20  235.60 v wire51474/Y (BUFx24_ASAP7_75t_R)
               7058.63 2347.64 2583.23 v u_slice7/verdict_index[2] (mrp_slice)

A hook before the repair after placement (``strip_buffers.tcl``) now gives
each row's slice pins of such a net a buffer of its own, at the column's
east edge and the height of that row's strip. It split 180 nets, and the
repair then buffers each branch along its strip.

Placement, setup slack at SS with ideal clocks and placement parasitics
(``make top-timing``), by unit pair:

===================================  ============  ============
Paths                                release       and strip
                                     flops         buffers
===================================  ============  ============
final merge to slices (verdict)      -1,771        -649
final merge, within                  -1,302        -1,299
final merge to strip merges          -1,033        -1,043
strip merge 1 to final merge         -904          -906
slot pipeline to slices              -618          none
scheduler to tenant state            -556          -558
request buffer, within               -509          -507
WNS                                  -1,771        -1,299
TNS                                  -1,347,142    -1,221,805
Cells                                65,448        65,950
===================================  ============  ============

Synthesis gave 60,109 cells, and signoff's size check counts 54,003 logic
cells against 42,000 (53,400 before). The placement and scan check
(``make top-check``) passes, with 11,277 scan flops in the top's five
chains.

Clock tree
----------

The trunk was balanced on the routed slice's insertion delay of 306.9 ps,
with 20 delay buffers in the strips and 29 in front of the slices::

    Clock after the trunk  column  751.2  ...  u_slice0  726.0 ... u_slice7  580.1 ps
    Clock balanced         column  751.2  ...  u_slice0  751.3 ... u_slice7  761.2 ps

Hold repair added 1,377 buffers. From ``make top-report TOP_STAGE=4_cts``,
one corner a session:

=================================  ==============  ==============
Figure                             top-route-4     top-route-5
=================================  ==============  ==============
Setup WNS at SS                    -1,674 ps       -1,360 ps
Setup TNS at SS                    -2,898,110 ps   -1,450,367 ps
Setup WNS at FF                    -885 ps         -334 ps
Hold WNS at SS, FF                 +21, +10 ps     +10, +10 ps
Hold buffers                       1,563           1,377
Cells, utilization                 69,714, 68.2%   70,169, 68.2%
Top's mean clock arrival at SS     726 ps          719 ps
=================================  ==============  ==============

The clock report finds 262 port registers outside the window of 30 ps
around the top's mean. Eight of them are the slices' clock pins, whose
arrival is read without the slice's own insertion delay, and the rest are
flops of the spill streamer's words, 47 to 50 ps early behind their clock
gates. The tree builder does not balance gated branches against free ones
closely, and nothing here corrects it yet.

Global routing ended without overflow after 9 of its 30 extra iterations, in
8.5 minutes::

    Total         14550181       2753623           18.93%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1763439 um

Detailed routing
----------------

The first pass of detailed routing took 40 minutes on 8 threads, up to
35 GB, and left 51,536 violations, nearly all of them on M2 to M4::

    [INFO DRT-0199]   Number of violations = 51536.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5 ...
    Metal Spacing      258   1303      0   4041      0    995      0    462
    Short                0   4403    248   2507     63   1055     65    569
    eolKeepOut           0  12225      0   3802      0   3030      0    564

At that count the later passes take hours each (top-route-4 had reached a
fifth of its second pass after 30 minutes), so the route was stopped in
its second pass. The router writes its report only after a pass, so where
the violations lie was read from the placement instead. In 10 um bins of
the global routing database, the east half of the west column is packed
to 90% to 100% of its area with cells, with up to 2,659 signal pins a bin::

    bin x   90 y  280 um:  99.8% cells, 1192 signal pins
    bin x   90 y  220 um:  95.7% cells, 2090 signal pins
    pin-densest: [(90, 240, 2659), (90, 170, 2337), (90, 180, 2221), ...]

The column's region is about a quarter full, but the placer packs its cells
to the target density of 0.70 against the east edge, next to the strips,
and the repair, tree and hold buffers then fill the rest. The next run
keeps the density target and pads every cell by one site on each side in
global and detailed placement.

Padded placement
----------------

Placement, the tree and global routing were run again with
``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``. The same padding in detailed
placement failed its padding check on 11 cells against the column region's
east edge (DPL-0033), so the detailed placer takes none. The dense end of
the bins shrank, at a cost in timing, because the column's logic spreads::

    10 um bins at 70% or more of cells    unpadded 44, padded 14
    densest bin                           unpadded 94.6%, padded 87.8%

==================================  ==============  ==============
Figure                              unpadded        padded
==================================  ==============  ==============
Placed WNS, TNS at SS               -1,299 ps,      -1,621 ps,
                                    -1,221,805 ps   -1,475,653 ps
Final merge to strip merge 3        -992 ps         -1,428 ps
Scheduler to tenant state           -558 ps         -672 ps
After the tree, WNS at SS, FF       -1,360, -334    -1,648, -500
After the tree, TNS at SS           -1,450,367 ps   -1,684,778 ps
Hold at SS, FF                      +10, +10 ps     +17.5, +9.9 ps
Hold buffers                        1,377           1,318
Cells after the tree                70,169          70,307
Top's mean clock arrival at SS      719 ps          753 ps
Global routing                      no overflow,    no overflow,
                                    9 iterations    12 iterations
==================================  ==============  ==============

The placement and flat trial figures in the README come from the padded
placement (``make flat-trial``, without parasitics).

The first detailed pass on the padded placement took 39 minutes and left
42,053 violations, against 51,536, with the same mix of layers and types::

    [INFO DRT-0199]   Number of violations = 42053.
    Short                0   3743    226   1750     44    681 ...
    eolKeepOut           0  11082      0   2616      0   1665 ...

Padding took about a fifth of the violations away for 320 ps of placed WNS,
so it is not enough on its own. Both routes were stopped in their second
pass, and no GDS, routed timing or sign-off of the top came from this run.
The round of top RTL merged in the meantime (top-place-11 to -16) was not
routed. Where the violations lie is still read only from the placement,
because the router reports them only after its second pass.
