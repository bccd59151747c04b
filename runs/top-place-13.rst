top-place-13: bounds compared with every candidate, and the context flag registered
=====================================================================================

The RTL of this run is commits 3c937e2 and 81540dc. It is that of
top-place-12 with three changes:

* Each pair's bound is compared with every candidate of the other pairs
  beside the skip, and with its own two candidates in the strip, so the
  merge only selects the comparison of the pick. In top-place-12 it was
  compared with the half survivors after they were read, and that compare
  ended the merge's worst path.
* The handle and sequence of both half survivors are registered, and
  stage 11 picks between them, which takes 47 bits off the last select.
* The context table registers whether any context is free from its next
  state, so the grant no longer starts with the reduction of the twelve
  busy flags.

The bench passes every run (996.5 requests per 1,000 cycles, latency 11).
Synthesis gave 68,102 cells, 12,284 of them flops, 4,477 more than
top-place-12, nearly all in the 24 new 24-bit compares.

Timing
------

Worst setup slack in ps at SS with ideal clocks after placement, and the
number of failing endpoints, by unit pair:

==================================  ============  ============  ============
Start and end unit                  eb16345       top-place-12  top-place-13
==================================  ============  ============  ============
final merge, internal               -1,299 (67)   -621 (70)     -525 (85)
final merge to strip merges         -1,043 (648)  -245 (28)     -124 (3)
strip merges to final merge         -906 (5)      met           met
final merge to slices               -649 (82)     met           met
final merge to tenant state         met           met           -197 (76)
slot pipeline to strip merges       met           -109 (4)      -170 (10)
strip merges, internal              met           -309 (438)    -134 (166)
scheduler to tenant state           -558 (704)    -138 (288)    met
request buffer, internal            -507 (1,069)  -241 (29)     -74 (153)
scheduler to context table          -446 (72)     met           met
context table to tenant state,      met           -446 (966)    met
scheduler and buffer
request buffer to tenant state      met           -364 (20)     -169 (178)
request buffer to context table     met           met           -171 (73)
``rsp_ready`` to result port        -181 (49)     -45 (27)      -114 (55)
all, WNS                            -1,299        -621          -525
all, TNS                            -1,221,805    -359,141      -67,281
failing endpoints                   3,567         2,037         859
==================================  ============  ============  ============

From ``make top-timing``: -525 ps between registers, -54 ps at a clock
gate enable in the buffer's queues and -114 ps from ``rsp_ready`` at SS.
Setup is met at FF, and hold is met at both corners with ideal clocks (33
ps at SS, 11 ps at FF). The Vt mix is 10.3% SLVT, 26.8% LVT and 62.8% RVT
of 73,459 cells.

The merge's worst path is now its loop proper, from the record's ring
through the skip and the half picks to the record's index. It holds about
20 gates, and the nets that fan out most (a pair's survivor rank to the
order selects, about 50 loads, and a half's one-hot select to its
survivor's fields, 45 loads) take 100 to 200 ps each, because placement
repairs only design rules and buffers them for slew. The grant loop's
worst paths now start at the waiting heads' opcodes in the buffer.
