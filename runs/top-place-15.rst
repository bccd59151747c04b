top-place-15: a record copy for each half of the merge
======================================================

The RTL of this run is commit e8f7b2d, that of top-place-14 with a second
copy of the winner record. The north pairs' half of the merge checks the
record and the south pairs' half checks the copy, so each half's skip can
sit beside its own landing flops instead of stretching the record's nets
over the column. Both copies and their list match flags are kept apart in
synthesis.

The bench passes every run (996.5 requests per 1,000 cycles, latency 11).
Synthesis gave 60,551 cells, 12,292 of them flops (top-place-14: 60,211 and
12,284).

Timing
------

Worst setup slack in ps at SS with ideal clocks after placement, and the
number of failing endpoints, by unit pair:

==================================  ============  ============  ============
Start and end unit                  eb16345       top-place-14  top-place-15
==================================  ============  ============  ============
final merge, internal               -1,299 (67)   -548 (85)     -241 (96)
final merge to strip merges         -1,043 (648)  -237 (46)     -79 (16)
strip merges, internal              met           -169 (190)    -424 (152)
strip merges to slices              met           -123 (5)      -130 (6)
move control to tenant state,       met           met           -132 (33)
scheduler, context table, buffer
context table to tenant state       met           -121 (35)     met
``rsp_ready`` to result port        -181 (49)     -71 (40)      -120 (44)
slot pipeline to slices             -79 (8)       -62 (5)       -79 (7)
all, WNS                            -1,299        -548          -424
all, TNS                            -1,221,805    -45,971       -45,664
failing endpoints                   3,567         450           365
==================================  ============  ============  ============

From ``make top-timing``: -424 ps between registers, -20 ps at a clock gate
enable in the buffer's queues and -120 ps from ``rsp_ready`` at SS. Setup is
met at FF and hold at both corners with ideal clocks (27 ps at SS, 8 ps at
FF). The Vt mix is 9.7% SLVT, 28.8% LVT and 61.5% RVT of 65,986 cells.

The merge's worst path went from -548 to -241 ps. WNS is now set inside
the south-east strip merge, from the slot's context through the report
check, the pair's picks and the search for the third kept candidate to the
bound (-424 ps). The same paths were at -73 ps in top-place-14, so most of
the change is placement. The picks' selects drive 66 bits each, and about
500 ps of the path are chains of buffers that placement added for slew.
