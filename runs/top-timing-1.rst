top-timing-1: the claims, the final merge's loop and the slice boundary
======================================================================

Every placement ran ``make top-place TOP_CORES=4`` on the placed slice's
views, and timing was read with ``make top-timing`` (SS, ideal clocks,
placement parasitics, no setup repair). The flow and constraints are those
of d7997b0. The first run placed d7997b0 again, whose RTL is that of
e8f0c21, and gave the same figures as top-size-1.

Cause
-----

The paths of d7997b0 came from three places. The strips' claim flops were
fed by a compare of the final merge's copy of the record with the stage 7
ring, both in the west column, so the compare and about 850 um of wire sat
in one cycle::

    u_final_merge.copy_slice_n[0][6]/QN  ... wire43368 393.6 ... u_strip_merge2.claim[0][2]/D   -256.9

The final merge's stage 10 held the skip compares of all four record
entries, the 23-bit orders and a tree of selects, with about 500 ps of
buffers on spread nets. Its worst path began at a record flop and its order
path at a landing flop driving 15 loads (-270.8 ps on its own). In strip
merge 1, stage 8 decoded an encoded pick into selects for 132 data bits,
behind two chains of eight to ten buffers (-280.2 ps). Strip 3's single
retire flop drove both slices' ``verdict_retire`` pins through an INVx4
carrying 86 fF (-14.9 ps).

Changes
-------

* The strips keep their own shift of the older winners, fed from a
  single copy of the merge's newest record entry. Entry 0 of each shift
  loads only for a winner of its pair, behind a clock gate, because
  synthesis merged the four shifts despite the keep attribute. This
  also removed the final merge's three-entry copy.
* The final merge checks the incoming candidates against record entries 0
  to 2 in stage 9, at the end of the wire, and lands a taken bit for each.
  Stage 10 only skips the last winner. The pick is the open candidate older
  than every other open one, formed for all eight at once and read through
  one-hot AND-OR selects, in place of the halves and their two-level tree.
  The south copy of the record and the halves' stage 11 selects are gone.
* The strip's two picks are one-hot selects counted from the kept bits and
  the orders, in place of the encoded picks.
* Each slice has a ``verdict_retire`` flop of its own in its strip.
* The strips' search bit is a flop of its own in the slot pipeline. The
  strips' slot view has no reset gate or hold, since that bit is reset.

A trial that also formed the orders and the bounds in stage 9 was dropped.
ABC mapped those compares as ripple chains at the end of the wire (-136.3
ps), and synthesis merged the four strips' shifts, so WNS was -1,031.8 ps.

Result
------

============================================  ==========  ==========
Worst path by unit pair                       d7997b0     this RTL
============================================  ==========  ==========
final merge, internal                         -323.5      -206.3
final merge to strip 2 claims                 -256.9      met
final merge to strip 3 claims                 -215.2      met
strip merge 1, internal                       -280.2      -189.0
strip merge 2, internal                       -0.7        -173.5
strip merge 3, internal                       met         -424.8
strip merge 0, internal                       -33.4       -29.6
slot pipeline to strip 3's slot view          -54.8       met
strip merge 3 to ``u_slice7``                 -14.9       met
request port to request buffer                -262.2      -42.9
move control to request buffer                met         -98.9
WNS                                           -323.5      -424.8
TNS                                           -79,730     -75,089
Failing endpoints                             579         481
Cells after placement                         55,234      53,111
============================================  ==========  ==========

The claims, the slot view and the retire pins are met. The final merge
gained 117 ps. Its worst path now runs from a landing sequence flop driving
16 loads (165 ps), through the order compare, to the handle select. But WNS
is worse. The strips' stage 8 now begins at the ring compare of the claims,
and the shift flops and ``slot_ring`` are placed away from the pins, so
strip 3 has 470 ps of wire between the claim and its taken logic::

    u_strip_merge3.slot_ring[2]/QN ... _33297_ (AND3x4) ... wire41205 345.0 ... u_strip_merge3.pair_valid[1]/D   -424.8

The testbench passes all twelve runs after each step, with 996.5 results
per 1,000 cycles and a latency of 11 cycles. The set of skipped winners and
the cycle table's latency are unchanged, so the Murphi models were not
rerun.

Open
----

WNS misses the target of about -60 ps. The next step is to register the
claims at the end of stage 7 from the strip's shift, with the held index
flops beside the pins. The strips would then skip only the winners six and
seven slots back, and stage 9 of the final merge would check record
entries 0 to 3. This change was not made or placed. signoff's size check
and CI's function checks (lock, design, bench, coverage and mutants) were
not run on this RTL, so the logic cell count and the mutant score are not
measured. The count after placement fell by 2,123 cells.
