top-place-12: the strips take their slot in stage 7, and the record keeps to the merge
=======================================================================================

The RTL of this run is that of top-place-11 with the changes below. It was
not committed as it stood, and top-place-13 lists how the commit differs.

Changes
-------

* Each strip registers the slot's search bit and context in stage 7, so
  stage 8 starts from flops in the strip. The four strips' copies are kept
  apart in synthesis by the keep attribute on their process.
* The merge checks the four younger winners and the strips the three older
  ones. The strips take theirs from a copy of the record one cycle behind
  it, so the record's flops have only the merge as load. Record and copy
  are both kept, or synthesis would merge them.
* The merge reads each half's survivor while the halves are compared, so
  its last select is two to one, and each pair's bound is compared in cycle
  10 with the survivors of both halves. Cycle 11 only picks the comparison
  of the half that won, as eb16345 did.
* Two trims in the grant loop: the scheduler keeps the last cycle's search
  grant by list in flops, instead of decoding it from the record's kind,
  and a place's handle word is chosen by its held bit, so the place search
  reaches only the handle's clock gate. The busy id loads without waiting
  for the place search.

The bench passes every run (996.5 requests per 1,000 cycles, latency 11).
Synthesis gave 63,625 cells, 12,218 of them flops (eb16345: 60,109 and
11,277).

Timing
------

Worst setup slack in ps at SS with ideal clocks after placement, and the
number of failing endpoints, by unit pair:

==================================  ============  ============  ============
Start and end unit                  eb16345       top-place-11  top-place-12
==================================  ============  ============  ============
final merge, internal               -1,299 (67)   -1,121 (73)   -621 (70)
final merge to strip merges         -1,043 (648)  -608 (40)     -245 (28)
strip merges to final merge         -906 (5)      met           met
final merge to slices               -649 (82)     met           met
slot pipeline to strip merges       met           -1,253 (684)  -109 (4)
strip merges, internal              met           met           -309 (438)
scheduler to tenant state           -558 (704)    -363 (104)    -138 (288)
request buffer, internal            -507 (1,069)  -183 (209)    -241 (29)
scheduler to context table          -446 (72)     -409 (72)     met
context table to tenant state,      met           met           -446 (966)
scheduler and buffer
final merge to tenant state         met           -418 (158)    met
request buffer to tenant state      met           -357 (120)    -364 (20)
all, WNS                            -1,299        -1,253        -621
all, TNS                            -1,221,805    -761,231      -359,141
==================================  ============  ============  ============

WNS halved. The merge loop's worst path now ends at a bound compare behind
the half survivors' read, and still begins with about 470 ps of buffered
wire, because the merge's cells lie along the east edge of the column from
y = 39 um to 370 um, between the landing flops of the north and the south
pairs. The grant loop's worst path starts at the context table's busy
flags, whose reduction to "any context free" opens it.
