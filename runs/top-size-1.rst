top-size-1: the top's logic cells from 53,791 to 43,574
========================================================

signoff's size check counted 53,791 logic cells (59,518 mapped) on the
synthesized top of a77120a, against a ceiling of 42,000. The RTL of this
run is that of commit e8f0c21. The flow is unchanged, and every count
below is from ``make top-netlist`` and ``signoff run --only size``.

Cause
-----

Two habits of the RTL cost about one cell a bit, and the top has about
12,300 flops. The kit's usable flops (``DFFHQNx1`` to ``x3``) drive QN
only, so a bank read through an AND-OR tree, or copied into a flop with no
logic between, needed an inverter on every bit. And the kit has no flop
with an enable, so every register written under a condition got a hold
multiplexer in front of each bit, with a second gate for a synchronous
reset. On top of that came a few wide structures with cheaper equivalents:
three magnitude compares for each tenant's quota flag, a 32-way binary
multiplexer for the ring configuration, binary 16-way reads where a one-hot
select was already at hand, and a multiplexer in front of all 896 handle
bits of the request places.

Changes
-------

We kept the ports, the pipeline and cycle table, the grant loop and the
stage in which every decision is taken. The changes are these:

* Banks read through AND-OR trees or copied straight into other flops are
  stored inverted: the request places, the spill and result words, the
  register block's quota, quantum and ring banks, the count banks, the
  launch word, the record selects, the landing flops of the final merge,
  the retire words and ring configuration on their way to the slices, and
  the unit reset release flops. The slot records alternate polarity from
  stage to stage and the waiting queues from entry to entry, so a record
  moves on with no inverter, and stage 11 and the queue heads are read
  straight from QN.
* Registers written under a condition became gated banks behind an ICG
  with ``scan_en`` as test enable: the register block's banks, refusal bits
  and access copy, the ring check's two ring pairs, the busy ids, the next
  slot of each list, the grant record and its selects, the live counts and
  one-hot targets, the context rings, the reissue heads and tails, the
  result and skid words, the strips' claim indexes and retire words, and
  each tenant's move request. A bank with a reset value has its gate
  forced on in reset. The spill counts lost their reset and start terms,
  because a cleared flag now masks their reads, as it already did for the
  append counts.
* The held bit of each place is kept in both polarities, so each handle
  bit loads through one AND-OR gate instead of a multiplexer.
* Each tenant's at-quota flag is kept by two equalities (live equal to the
  quota, and one below it). A written quota is compared with the live
  count once, in the register block, in the cycle after the write, from
  the access copy and the status read.
* The ring configuration, the spill clear's tenant, the reissue pops and
  the next target slice use one-hot selects and AND-OR reads.
* The register read word is ORed from one-hot selects instead of a
  priority chain, and the zero-row flag of each ring is formed once, when
  the ring is written, instead of by 32 zero detects in the scheduler.
* The final merge's copy of the winner record for the strips is stored
  inverted. The keep attribute had not stopped synthesis from merging it
  with the record entry of the same input, and in a placement of f216682
  the strips' claims were fed from a record flop beside the merge, with a
  WNS of -353 ps on that wire. The south half's copy is still merged with
  the record, as it was before (see Placed timing).

Two trials were dropped. A two-level pick of the pair's fields in the
strips came out 294 cells larger over the four strips, and the same in the
final merge's halves gave nothing.

Result
------

The size check now reports this::

  fail cells: 43574 cells (at most 42000), buffers and ties aside; 28000 planned
  figures: synth_cells=47025

Cells by unit are flops and clock gates (ICGs), and the combinational
cells in front of them. A combinational cell that feeds several units is
shared between them in equal parts, and buffers are left out.

=======================  =====================  =====================
Unit                     a77120a                e8f0c21
=======================  =====================  =====================
request buffer           5,639 + 6,168          5,715 + 4,527
tenant state             1,654 + 7,331          1,878 + 4,522
register block core      1,251 + 4,435          1,382 + 1,909
final merge              890 + 4,669            940 + 4,295
scheduler                552 + 2,645            553 + 1,964
slot pipeline            442 + 2,482            448 + 1,856
result port              158 + 2,049            161 + 1,624
move control             160 + 1,841            176 + 1,773
strip merges (4)         916 + 5,214            932 + 4,937
spill streamer           525 + 1,068            525 + 1,032
context table            105 + 1,098            117 + 1,000
ring configuration       45 + 1,143             61 + 566
others                   215 + 180              215 + 172
=======================  =====================  =====================

Flops rose from 12,292 to 12,579 (the inverted held bits, the one-hot
targets, the zero-row and cleared flags, and the strips' copy, which is no
longer merged) and ICGs from 256 to 516.

The testbench passes all twelve runs with 996.5 results per 1,000 cycles
and a latency of 11 cycles. signoff's design, bench, coverage and mutant
checks pass on e8f0c21 (and passed the same on f216682): lines 99.89% and
branches 99.36%, mutants 28 of 30 and 20 of 20 control. Survivor 12 is the one of round 5. Survivor 24 is new to this
draw and holds slice 2's reset from its release flop (unit 15) at 1. No run
of the testbench caught it, so it needs a case.

Placed timing
-------------

We placed three times with ``make top-place TOP_CORES=4`` on the placed
slice's views, and read timing with ``make top-timing`` (SS, ideal clocks,
placement parasitics). The first placement, of f216682, showed that the
strips' claims were fed from a record flop beside the merge, because
synthesis had merged the strips' copy of the record into it. The second, of
9f095e6, had both copies kept separate, and the south copy then put a
second, distant load on the merge's pick. The third, of e8f0c21, keeps only
the strips' copy separate. It is the run of this record.

==============================  ============  ============  ============  ============
Worst path by unit pair         top-place-17  f216682       9f095e6       e8f0c21
==============================  ============  ============  ============  ============
final merge, internal           -640          -203          -700          -324
final merge to tenant state     -345          n/m           n/m           +103
final merge to request buffer   -233          n/m           n/m           +180
final merge to strip 2          n/m           -353          n/m           -257
final merge to strip 3          n/m           -246          n/m           -215
strip merge 3, internal         -255          n/m           n/m           +78
request port to request buffer  n/m           -185          n/m           -262
move control to context table   n/m           n/m           n/m           -52
WNS                             -640          -353          -700          -324
TNS                             -123,226      -22,240       -47,986       -79,730
Logic cells, size check         53,791        43,371        43,316        43,574
Cells after placement           65,242        54,590        54,606        55,234
==============================  ============  ============  ============  ============

A pair marked n/m was not among the worst paths listed for that run, so its
slack was better than the last pair listed there. The e8f0c21 pairs come
from a query of the placed database with the same parasitics. top-place-17
ran at 6 threads on the RTL and flow of c212fa9, and its flow is the same
as here. The placed design area of e8f0c21 is 176,382 um2 at 68%
utilization, with 12.2% SLVT, 37.8% LVT and 50.0% RVT cells.

The three paths that were worst in top-place-17 all improved, the final
merge's own loop by 316 ps and its paths into the tenant state and the
request buffer to positive slack. Two pairs got worse. The strips' copy of
the record now reaches the strips' claim flops over a wire of about 850 ps
(-257 ps), where the merged flop of round 5 did not show among the worst
paths. The request port's tenant field reaches the waiting queue's gate
enables at -262 ps, through the tenant's busy and queue-full decisions. The final merge still
sets WNS, and its placed slack moved by 500 ps between the three runs, as
it did between top-place-15 and -17, so it still needs a region of its
own.

Open
----

The top is still 1,574 logic cells over its ceiling. The count also
moves by up to 300 cells with changes elsewhere in the design, because ABC
maps the final merge's deep compare logic for speed, so the three placed
steps counted 43,371, 43,316 and 43,574. With no change to its RTL the
final merge came out between 4,835 and 5,256 cells here. A cut of four
request places would save about 1,000 cells, but it changes the buffer
sizing of the specification and the cases built on it, so it was not made.

The strips' copy wire and the queue gate enables need a fix of their own.
The scan chains were not stitched or simulated again, and their lengths
change with the new flop count. The four-state reset run and flat timing
were not run. The Murphi models were not rerun, because neither the
request protocol nor the search pipeline changed.
