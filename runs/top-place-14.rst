top-place-14: 23-bit order compares, the record's list match registered, the head's opcode picked last
=======================================================================================================

The RTL of this run is commit 1e0bc1b, that of top-place-13 with four
changes. The first two are commit cd8e541, which was not placed alone.

* Every candidate and bound that the strips and the final merge order is a
  match of one search, so its age behind the search's bound lies between 1
  and 2^22 - 1, and two of them never share a sequence. The sign of their
  23-bit difference then orders them, with no test for zero. The 44 order
  compares of the strips and the merge shrink accordingly.
* Whether each of the four records belongs to the slot's list is registered
  one cycle ahead from the ring of the slot in stage 9, which takes the
  ring compare off the start of the merge loop.
* The scheduler forms each waiting head's outcome and kind for all four
  opcodes, from the tenant state's spill decision per list, and the head's
  opcode, which comes from the far side of the buffer, picks one of them
  last.
* The strips register their slot view twice on its way from the column,
  from stage 6 on.

The bench passes every run (996.5 requests per 1,000 cycles, latency 11).
Synthesis gave 60,211 cells, 12,284 of them flops, against 68,102 in
top-place-13 and 60,109 in eb16345.

Timing
------

Worst setup slack in ps at SS with ideal clocks after placement, and the
number of failing endpoints, by unit pair:

==================================  ============  ============  ============
Start and end unit                  eb16345       top-place-13  top-place-14
==================================  ============  ============  ============
final merge, internal               -1,299 (67)   -525 (85)     -548 (85)
final merge to strip merges         -1,043 (648)  -124 (3)      -237 (46)
final merge to tenant state         met           -197 (76)     -56 (23)
slot pipeline to strip merges       met           -170 (10)     met
strip merges, internal              met           -134 (166)    -169 (190)
strip merges to slices              met           -25 (3)       -123 (5)
context table to tenant state       met           met           -121 (35)
request buffer to tenant state,     -507 (1,069)  -171 (445)    met
context table, scheduler, buffer
``rsp_ready`` to result port        -181 (49)     -114 (55)     -71 (40)
all, WNS                            -1,299        -525          -548
all, TNS                            -1,221,805    -67,281       -45,971
failing endpoints                   3,567         859           450
==================================  ============  ============  ============

From ``make top-timing``: -548 ps between registers and -71 ps from
``rsp_ready`` at SS, and no clock gate enable fails. Setup is met at FF and
hold at both corners with ideal clocks (25 ps at SS, 6 ps at FF). The Vt
mix is 7.7% SLVT, 28.6% LVT and 63.7% RVT of 65,733 cells.

The merge's worst path now ends at the flagged-candidate check (-548 ps),
and the loop to the record at -403 ps. Neither is set by its logic any
more: of its 1.74 ns, about 700 ps are chains of wire buffers between the
merge's own gates, because its cells still spread along the column's east
edge between the landing flops of the north and the south pairs::

    106.5  106.5 v u_final_merge.record_index[3][7]$_DFF_P_/QN
     44.8  152.0 v wire47765/Y (BUFx6f_ASAP7_75t_L)
     ...   (six more wire buffers)
     32.3  390.3 v wire47759/Y (BUFx6f_ASAP7_75t_L)
     46.3  439.3 ^ _069440_/Y (XNOR2x2_ASAP7_75t_R)
     ...
           1744.7 ^ u_final_merge.tail_flag$_SDFF_PN0_/D
                  -548.2   slack (VIOLATED)

WNS moved by 23 ps, within what placement alone changes between close
netlists. A region for the final merge and its landing flops at the middle
of the column would take that wire out. It belongs to the flow's region
settings, which this work did not change.
