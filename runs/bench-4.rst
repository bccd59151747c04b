bench-4: mutant survivors at both levels, and the bench's run time
==================================================================

Before this run signoff's mutants check fell short of the draw over all
modules at both levels, 25 of 30 at the top and 22 of 30 on the slice,
against 85%. We worked out for each survivor what its term controls at the
ports and added directed cases to the runs that already cover that part of
the design. Each case was tried on a scratch copy of the RTL with the mutant
written in, where the run failed, and on the unchanged RTL, where it passed.
No run was added, and the twelve runs keep their names.

=========================================  ====================================  ==========  ==========================================
Mutant                                     Effect at the ports                   Run         Mutant run
=========================================  ====================================  ==========  ==========================================
top 28: bit 1 of ring 11's base read as 0  the head of that ring wraps to the     room        the entry appended after the wrap in slice
by slice 4's walker                        wrong row after its last position                 4 is missed
top 15: search hold of tenant 15's posted  that list's searches wait while       mixed       10 probes of tenant 15 over the bound, the
list raised while tenant 5 moves           tenant 5 moves                                    first at 28 cycles
top 3: cursor of context 8 in slice 1      a second slot of a search in context  burst       the match in slice 1's fifth position is
written every cycle                        8 reads another slot's cursor                     missed
slice 18: bit 44 of context 1's            a search in context 1 never matches   burst       134 errors, the first a miss of key
descriptor stuck at 0                      a source with bit 10 set                          ffffffffffff0008
slice 20: mark of ring 29 for the walker   a retired head that the walker never  room        the append into the freed position of
lost when another ring is picked first     passes, so the ring stays full                    slice 0 spilled
slice 22: ring 20 read into bit 9 of       every other ring of slice 0 takes     latency     a one-row list searched in 1,163 cycles
every slot's span                          512 positions more once ring 20                   beside the large ring
                                           holds 512
slice 23: retire decode of rows 176 to     a retire also clears the entry 16     room        328 misses in the second round
191 always selected                        rows up in slice 0
=========================================  ====================================  ==========  ==========================================

The new cases are these:

* room: after the rings are filled and spill, every entry is matched in
  order, so each head of every one-row ring in every slice is walked through
  its row and wraps to the base, and one more entry a slice must then be
  found there. Ring r lies at row 95 - r in this round and at row 160 + r in
  a second one, so every bit of every base is 1 in one round. In the second
  round rings 16 to 31 sit 16 rows above rings 0 to 15 and are matched after
  them. Then four retires meet in slice 0 on consecutive cycles, at the heads
  of rings 28 and 30, the next position of ring 28 and the head of the full
  ring 29, and the walker must still pass ring 29's head.
* mixed: the fifth entries of tenants 0 to 7 go first, and while their 512
  moves run, tenants 8 to 15 send 400 missing searches five to seven cycles
  apart. Then the halves change places. The bound here is 13 cycles. A search
  can lose its grant to one move write and then to the move read of another
  tenant, and the read opens the move register, so no third move slot can
  come before it. Each half moves for about 2,000 cycles, and the 400
  searches take about 2,400, so the last moves end about 500 cycles before
  the next half is searched. This replaces the wait of 2,600 cycles for all
  1,024 moves at once.
* burst: keys with every upper bit set are searched in three bursts of 32,
  ordered so that the four entries of slice 0 meet contexts 0 to 10 in turn.
  Then the ninth search of a burst, in context 8, needs a second slot for its
  match in slice 1, and four more searches pass the slices between its two
  slots. Without them the slice's input flops hold the ninth search's slot,
  and a cursor written every cycle keeps its right value.
* latency: after the tenant bursts a new power-on gives tenant 10 a posted
  ring of 128 rows, fills it to 512 positions in every slice, and tenant 11's
  one-row list must then answer its searches within the bound.

Results
-------

Signoff's mutants check on the same draw, before the cases and after them::

    keta_mrp  all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
    mrp_slice all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)

==========  ============  ==================  ==================  =====
Level       Draw          Before              After               Bar
==========  ============  ==================  ==================  =====
keta_mrp    all           25 of 30 (83.3%)    27 of 30 (90.0%)    85%
keta_mrp    control       19 of 20 (95%)      19 of 20 (95%)      70%
mrp_slice   all           22 of 30 (73.3%)    26 of 30 (86.7%)    85%
mrp_slice   control       16 of 20 (80%)      16 of 20 (80%)      70%
==========  ============  ==================  ==================  =====

The before figures come from build/signoff/mutants-top-1 and
mutants-slice-1, and the after figures from mutants-top-3 and
mutants-slice-3. A first pass without the context 8 case (mutants-top-2)
lost top mutant 3, which the mixed run's random traffic had caught before
its moves were split, and the burst case now catches it directly. Slice
mutant 96 (every valid slot treated as a search in cycle 5) went the same
way and stays a control survivor.

These survive at the top: 18 (a context marks the other list of its tenant
busy), 26 (the reset term of one span clock gate in slice 4, whose span
every configuration clears before the ring is used), 30 (one bit of a
retired ring's gap read in slice 1) and the control mutant 104 (slice 3's
mark of ring 20 dropped when another ring is picked, the top's copy of
slice mutant 20 in another slice and ring).

These survive on the slice, and for most of them we found no difference at
the top's ports:

* 14, the configuration strobe of ring 24 forced on. The top's
  configuration broadcast leaves its ring select at an odd ring after every
  broadcast, so ring 24 stands on the bus with the strobe low only between a
  core reset and the first broadcast. The reload then gives ring 24 its own
  registered bounds and an empty state, tenant 12 is disabled, and its
  enable broadcasts the same values before any slot of tenant 12 is granted.
* 28, context 1's handle bit 10 of the second candidate added to every
  fetched running best. Only a search's later slots use the fetched best,
  and the second candidate wins only when the merge skips the first as
  claimed by one of the six slots before. A later slot comes at least 11
  cycles after the search's previous one, and meanwhile no other search of
  its list is granted, so the record never holds a winner of that list.
* 92 and 102, rpt_more inverted and rpt_stale cleared while no report is
  valid. The strip merge takes both only with rpt_valid and a matching
  context.
* 1 and 17, ring 28 left out of the walker's upper pass and ring 22
  compared with 18 instead of 22. Both change only the order in which the
  walker serves marked rings, and so only how soon room and moves are
  reported, which the specification leaves open.
* 95 (the span of ring 24 not cleared at reset or configuration) and 96
  change results, but only with a ring reconfigured while slice 0 still
  holds its entries, or with a running best that an append slot overwrites.
  No case sets these up yet.

Bench time
----------

Signoff's bench check, run back to back on the unchanged bench
(bench-5) and on this one (bench-6) on the same machine with three cores::

    bench-5   PASS  bench  16 of 16 items passed, 86 s
    bench-6   PASS  bench  16 of 16 items passed, 82 s

============================  ===========  ===========
Part                          bench-5      bench-6
============================  ===========  ===========
Verilator                     22 s         19 s
C++ compile, 3 jobs           43 s         40 s
runs, all together            37.2 s       35.7 s
simulated time                125 us       135 us
============================  ===========  ===========

==============  ===========  ===========
Run             Before       After
==============  ===========  ===========
workload        7 us         7 us
latency         6 us         11 us
burst           3 us         3 us
long_list       8 us         8 us
room            7 us         14 us
results_stall   4 us         4 us
spill           4 us         4 us
busy            5 us         5 us
registers       7 us         7 us
resets          26 us        22 us
vectors         26 us        25 us
mixed           22 us        25 us
==============  ===========  ===========

The build takes three quarters of the check, and it is the design's. With
a bench that only instantiates the top, Verilator took 19 s and the compile
37 s on the same flags, so the check cannot reach 40 s through the bench.
The runs stay under signoff's 40 s for all runs together, which the first
trial of this bench missed at 44 s. To pay for the new cases, the resets
run waits 30 to 60 cycles instead of 100 to 200 before each core reset, ends
after 100 cycles of traffic instead of 500, and reads back one running
tenant per APB reset instead of four. The busy run waits 200 cycles after the
quantum writes instead of 500. The vectors run hands register records in a
row to the APB master together, which saves an idle ``apb_clk`` cycle each
(about 1,000 cycles in all). A read checked this way still fails on a
vector file with one expected value changed.

The workload window stays at 4,000 cycles. Its first 2,000 cycles count
1,000 results a thousand, because the moves and continuation slots start
only once the lists have filled, so a shorter window would raise the figure.
``FIGURE requests_per_kcycle`` stays at 996.5 and ``FIGURE latency_cycles``
at 11.

Not checked
-----------

Gate simulation, coverage and the sequence run were not run again. The
bound of 13 cycles for searches during other tenants' moves is derived
above and held on this RTL, but the specification gives no such bound. The
walker case of ring 29 depends on four searches being granted on
consecutive cycles, and a change of the scheduler's timing can make it pass
without testing anything.
