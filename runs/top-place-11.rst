top-place-11: the pairs land before the merge, the strips skip the older winners
================================================================================

The RTL of this run is the first version of the merge loop's restructure.
It was not committed as it stood. The commit of top-place-12 holds it with
the changes that record lists. Like every run from here on it used 4
threads and the placed slice's abstract. The unchanged branch (eb16345),
placed again with 4 threads, gave the figures of its run with 6 threads to
the ps (WNS -1,298.8 ps, TNS -1,221,805 ps).

Cause
-----

In eb16345 two cycles carried both a strip-to-column wire and merge logic.
Stage 9 took the pairs from the strips' flops, about 300 um away for the
east pairs, and merged them with the skip of the previous slot's winner
into the winner record. Stage 8 took five more recent winners from that
record across the same distance before the strips' own skip. The record
sat between the two, and the loop from one slot's winner to the next
closed at -1,299 ps.

Changes
-------

* Cycle 9, the spare one, lands the pairs in flops beside the final merge.
  The merge of cycle 10 and the skip of the three younger winners work on
  local flops, with the orders of all candidates of different pairs
  compared beside the skip.
* The verdict moves to cycle 11 and the retire lands at the end of cycle 13,
  so the claimed-winner window grows from six slots to seven. Each strip
  registers the four older winners of its pair in cycle 7, and the strips
  launch the retire to their own slices.
* With three winners checked in the merge, both candidates of a pair can be
  taken. Each pair flags a candidate that is the last kept one of a slice
  with a third match, and passes a bound for what it holds back (its third
  kept candidate, or the unknown slice's younger candidate).
* The result port releases a final verdict in its own cycle when no place is
  finished and the skid word is free, so the latency stays at 11.

The bench passes every run, at 996.5 requests per 1,000 cycles and a
latency of 11 cycles. Synthesis gave 66,876 cells against 60,109 for
eb16345, 1,032 of the 6,767 more being flops.

Timing
------

Worst setup slack in ps at SS with ideal clocks after placement, and the
number of failing endpoints, by unit pair (``build/paths.tcl``):

==================================  ===============  ===============
Start and end unit                  eb16345          top-place-11
==================================  ===============  ===============
final merge, internal               -1,299 (67)      -1,121 (73)
final merge to strip merges         -1,043 (648)     -608 (40)
strip merges to final merge         -906 (5)         met
final merge to slices               -649 (82)        met
slot pipeline to strip merges       met              -1,253 (684)
scheduler to tenant state           -558 (704)       -363 (104)
request buffer, internal            -507 (1,069)     -183 (209)
scheduler to context table          -446 (72)        -409 (72)
final merge to tenant state         met              -418 (158)
all, TNS                            -1,221,805       -761,231
==================================  ===============  ===============

WNS went from -1,299 to -1,253 ps. The strip-to-column wire left the merge
and the retire, but three new paths replaced them. The strips still took
their slot (search bit and context) from the slot pipeline's stage 8 flops
in the column and checked it in front of all their logic, which cost
-1,253 ps into the east strips. The winner record fed both the merge and
the strips, so placement put it between the two, and the loop began with
about 900 ps of wire::

     74.6   74.6 v u_final_merge.record_slice[2][2]$_DFF_P_/QN
    238.2  460.2 v wire55832/A (BUFx6f_ASAP7_75t_L)
    377.5 1050.4 ^ wire47423/A (BUFx16f_ASAP7_75t_R)
     ...
          2298.4 ^ u_final_merge.result_handle[31]$_DFF_P_/D
                -1121.3   slack (VIOLATED)

The four bounds were compared with the chosen candidate in cycle 11, which
put a 24-bit compare in front of the live count (-418 ps) and the places.
The grant loop moved by 100 to 400 ps without a change to its logic.
