top-place-16: the pair's bound found beside its picks
=====================================================

The RTL of this run is commit aa2d38c, that of top-place-15 with one
change in the strip merges. Top-place-15's worst path ran from the strip's
slot context through the report check and the pair's two picks to the
search for the third kept candidate and on to the bound. Each pick selects
66 bits, and the search waited for both. The strip now counts for each kept
candidate how many kept ones are older, from the kept bits and the four
order compares, so the third kept candidate, the bound and its order
against the pair's own candidates no longer wait for the picks.

The bench passes every run (996.5 requests per 1,000 cycles, latency 11),
and so does the four-state reset run (``make four-state``, 1,568 checks).
Synthesis gave 59,526 cells, 12,292 of them flops (top-place-15: 60,551 and
12,292).

Timing
------

Worst setup slack in ps at SS with ideal clocks after placement, and the
number of failing endpoints, by unit pair:

==================================  ============  ============  ============
Start and end unit                  eb16345       top-place-15  top-place-16
==================================  ============  ============  ============
final merge, internal               -1,299 (67)   -241 (96)     -967 (106)
final merge to strip merges         -1,043 (648)  -79 (16)      met
strip merges, internal              met           -424 (152)    -287 (293)
strip merges to slices              met           -130 (6)      -206 (34)
move control to tenant state,       met           -132 (33)     -37 (32)
scheduler, context table, buffer
``rsp_ready`` to result port        -181 (49)     -120 (44)     -2 (6)
slot pipeline to slices             -79 (8)       -79 (7)       -65 (7)
all, WNS                            -1,299        -424          -967
all, TNS                            -1,221,805    -45,664       -69,480
failing endpoints                   3,567         365           486
==================================  ============  ============  ============

This run is worse than top-place-15. From ``make top-timing`` the worst
slack between registers is -967 ps at SS and -107 ps at FF, both in the
final merge. Hold is met at both corners with ideal clocks (25 ps at SS,
6 ps at FF). The Vt mix is 9.3% SLVT, 29.2% LVT and 61.5% RVT of 64,924
cells.

The strip merges gained as intended (-424 to -287 ps), but the final
merge, whose logic did not change, lost 726 ps. Its cells again spread
from y = 30 um to 370 um along the column's east edge, and the south
pairs' record copy, meant to sit with the south half, spread from 20 um
to 273 um. A change elsewhere in the netlist moves the merge's placement
by far more than the merge's own RTL can win, as in top-place-9. The merge
needs a region at the middle of the column, with the landing flops of the
north and the south pairs at its two ends, before further RTL work on it
can be judged.
