bench-6: the bench on the round-5 pipeline
==========================================

Round 5 of the top lands the pairs in cycle 9, merges in cycle 10, gives the
verdict in cycle 11 and applies the retire in cycle 13, and the winner record
holds seven slots. Two runs failed on it::

    latency  BENCH FAIL 4 errors, first at: wide gap: miss 0 answered after 51 cycles, five slots take 47
    room     BENCH FAIL 5 errors, first at: head search: latencies 21 and 21, so the searches were not granted on time and the case tests nothing

Both cases took the spacing of a search's slots from the old pipeline. A
continuing search is eligible from cycle 12 of its slot (the specification,
section Search, Verdict) and is granted in that cycle, which is cycle 2 of
its next slot, so its slots are now 10 cycles apart instead of 9. A
five-slot miss takes 11 + 4 x 10 = 51 cycles and a two-slot search 21, which
is what the RTL gives. The bench's slot spacing is now 10.

The head search case also depends on when the move of ring 27 is asked for,
which moved by two cycles with the later second slot and retire. We built a
scratch copy of the RTL with top mutant 18 written in (bit 0 of context 3's
ring inverted where the busy flag of ring 27 is formed) and ran the room run
for every acceptance gap of the head search from 18 to 28 cycles, on it and
on the unchanged RTL.

=========  ======================  ==================================
Gap        Unchanged RTL           Mutant 18
=========  ======================  ==================================
18         fails its guard         fails its guard
19, 20     pass                    pass, mutant not caught
21, 22     pass                    head search held one cycle by the
                                   move read, caught only by the guard
23 to 26   pass                    matched head entry found again
27, 28     fails its guard         fails its guard
=========  ======================  ==================================

At the old gap of 22 the case still fails on the mutant, but only through
its "tests nothing" guard, so the gap is now 24, in the middle of the range
where the move read copies the matched head. The wide-gap case needed no
new timing. On a scratch copy with top mutant 31 (bit 3 of the gap read as 0
at retires of rings 4, 12, 20 and 28 in slice 1) misses 1 to 3 answer after
52 cycles instead of 51, as they did one cycle late on the old pipeline.

The window cases of the burst run (T4) now grant the later search seven and
eight slots after the winner, the last slot inside the record and the first
outside it. Both now check that the two searches were accepted that far
apart and answered at 11 cycles, so they were granted as planned. On a
scratch copy whose strips ignore the oldest of their three winners (a
six-slot record) the search seven slots after the winner takes sequence 0
again. That copy also fails the 32-message burst (T3) first, so the check was
made with the bursts ahead of the window cases left out.

The pair's bound
----------------

A copy of the RTL without the bound compare in the final merge passed all
twelve runs. The burst run now has two cases for it (T33):

* Matches at appends 0, 1, 8, 9 and 10 of a fresh list, then three
  back-to-back searches. The third skips 0 and 1 in the final merge, and the
  pair of slices 0 and 1 holds back 8 as its bound, which is older than 10
  of slice 2. The search must squash and take 8 on its reissue.
* Matches at appends 0, 8, 16 and 20, two back-to-back searches and a third
  granted 5, 6 and 7 slots after the second. At 5 and 6 slots both winners
  of slice 0 are skipped in the strip and 8 becomes the bound against 20 of
  slice 4. At 7 slots the first retire has landed and slice 0 reports 16
  directly. The third search must take 16 in every case, and the case checks
  that the searches were accepted at the planned gaps and that the first two
  answered at 11 cycles.

On the scratch copy with the bound compare removed (the check of a pair with
no candidate left kept)::

    ERROR cycle 2361: pair bound: third search answered id 123 hit tenant 12 op 0 handle c0000379 seq 10, not a hit of 8
    ERROR cycle 2498: slice bound, 5 slots: third search answered id 151 hit tenant 13 op 0 handle d0000391 seq 20, not a hit of 16
    ERROR cycle 2553: slice bound, 6 slots: third search answered id 180 hit tenant 12 op 1 handle c00003ad seq 20, not a hit of 16

The 7-slot variant passes on that copy, as expected. The unchanged RTL
passes all of them.

Results
-------

All twelve runs pass. Wall times, one run after the other on one core, with
place-and-route jobs on the other cores in both columns.

==============  =====================  =====================  ===============
Run             Before                 After                  Simulated time
==============  =====================  =====================  ===============
workload        1.9 s, pass            1.5 s, pass            7 us
latency         3.5 s, fail            3.1 s, pass            14 us
burst           0.8 s, pass            0.9 s, pass            4 us
long_list       2.5 s, pass            2.2 s, pass            10 us
room            4.2 s, fail            3.4 s, pass            15 us
results_stall   1.3 s, pass            0.9 s, pass            4 us
spill           1.3 s, pass            0.9 s, pass            4 us
busy            1.3 s, pass            1.1 s, pass            5 us
registers       1.9 s, pass            1.7 s, pass            8 us
resets          5.0 s, pass            4.3 s, pass            22 us
vectors         6.5 s, pass            5.6 s, pass            25 us
mixed           6.6 s, pass            5.7 s, pass            25 us
all             36.8 s                 31.3 s
==============  =====================  =====================  ===============

``FIGURE requests_per_kcycle`` stays at 996.5 and ``FIGURE latency_cycles``
at 11.

Not checked
-----------

Signoff's mutants check was not run on this bench, so its figures are not
known for the round-5 RTL. The scratch copies above stand in for mutants 18
and 31 and for the bound and window cases only. The busy-context case of the
long_list run (slice mutant 96) still has no check that every context was
taken when its appends were granted, and the case was not tried on a mutant
copy here. Gate simulation, coverage and the sequence run were not run.
