bench-5: mutant survivors after the reset release flops
========================================================

The reset release flops at the top changed the netlist that signoff's
mutants check draws from, so we ran the check again on the unchanged bench
before writing any case. Both levels passed, but with survivors::

    keta_mrp  pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
    keta_mrp  pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    mrp_slice pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    mrp_slice pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The slice's draw is the same as in bench-4. At the top, the mutants that
bench-4 numbered 26 and 30 are now 27 and 31, 18 and 104 keep their
numbers, and 25, in one of the new release flops, is new. We worked out for
each survivor what it changes at the ports and added directed cases to the
runs that already cover that part of the design. Each case was tried on a
scratch copy of the RTL with the mutant written in, where the run failed,
and on the unchanged RTL, where it passed. The twelve runs keep their
names.

==========================================  ====================================  =========  ==========================================
Mutant                                      Effect at the ports                   Run        Mutant run
==========================================  ====================================  =========  ==========================================
top 18: bit 0 of context 3's ring           a move read of ring 27 is granted     room       a later search of the moved head entry
inverted where the busy flag of ring 27     while context 3 holds a search of                hits it again
is formed                                   that list, so a matched head entry
                                            is copied to the tail
top 31: bit 3 of the gap read as 0 at       slice 1 loses eight retired           latency    misses 1 to 3 answered after 48 cycles
retires of rings 4, 12, 20 and 28 in        positions of such a ring once its                instead of 47
slice 1                                     gap reaches eight, the gap later
                                            wraps below 0 and moves are asked
                                            for without end
top 104: slice 3's mark of ring 20 lost     a retired head that the walker        room       the append of sequence 35 into the freed
when another ring is picked first           never passes, so the ring stays full             position of slice 3 spilled
slice 95: span gate of ring 24 not opened   a search after an enable reads old    registers  STATUS of tenant 12 reads 0x00100008,
by reset or configuration                   entries beyond the new tail and                  list-full set
                                            marks the list full
slice 96: every valid slot taken for a      an append granted while every         long_list  the search of sequence 64 misses in its
search in cycle 5                           context is busy carries context 0                third slot
                                            and overwrites that search's cursor
==========================================  ====================================  =========  ==========================================

A first pass wrote mutants 18 and 31 into the scratch RTL too broadly, the
ring bit inverted for every context and every bit of the gap read as 0. Its
cases failed on those copies, but signoff's check on that bench
(build/signoff/mutants-top-2) still had both survivors. In the check's
mutated netlist, 18 sits on the read port of context 3 where it is compared
with ring 27, and 31 on the read of bit 3 of the gap. The cases were written
again for context 3 on ring 27 and for a gap of eight, and tried on copies
with exactly that change. The first pass's case for the low bits of the gap
stays in the latency run.

The new cases are these:

* room: tenant 13's unexpected ring has two rows, and slice 0 holds
  sequences 0 to 32 in steps of 8, so every search of the list takes two
  slots. The match of 8 behind the live head asks for a move (S5). The
  search of the head entry is accepted 22 cycles after it, once that match
  has completed and before the top sees ``room_move``, and three two-slot
  misses of other lists just before it hold contexts 0 to 2. The move read
  must then wait for the search in context 3. A move read that does not wait
  meets that search in flight for gaps of 20 to 24 cycles on this RTL. The
  case checks that all five searches answer at 20 cycles and the four last
  were accepted in a row, which shows that none of them was held.
* room: the walker case of ring 29 is repeated in slice 3 for the full
  ring 20, which loses the pick to ring 18 once the walker's pointer has
  passed ring 22. The heads of ring 20 in slices 0 to 2 are matched first,
  so the four appends after the retires must all go on chip.
* room: both walker cases now check their own precondition. The four
  searches must be accepted in consecutive cycles and answered at 11 cycles,
  which means each was granted in its cycle 2, so the four retires meet the
  slice on consecutive cycles. Delaying one search by three cycles makes the
  run fail with "the grants were not in consecutive cycles and the case tests
  nothing".
* latency: after a new power-on, tenant 10's posted ring has eight rows and
  slice 1 holds positions 0 to 18. Positions 10 to 18 are matched behind the
  live heads, one five-slot search at a time, and the moves asked for after
  the fourth carry heads to the tail, so the ninth retire finds a gap of
  eight. The ten live entries are matched next, the walker passes the nine
  retired positions, and no move is due after that. Four single misses must
  then take exactly five slots, 47 cycles.
* latency: slice 1 of the posted rings 4, 12, 20 and 28 holds sequences 1,
  9 and 17. Matching 9 and 17 behind the live head and then 1 leaves the ring
  empty there with no retired position, and a burst of 24 misses of each list
  must run at one request per cycle (T3). This catches a miscount of the low
  bits of the gap.
* registers: tenant 12 leaves two entries in every slice and is disabled
  and enabled again, which empties its rings (the Keta-MRP interface,
  section Registers). After one append a slice, searches must read only the
  new entry, and STATUS must show no full list.
* long_list: after a new power-on, a three-slot search of a 72-entry list
  takes context 0, eleven two-slot misses of other lists take the other
  contexts, and four appends of another tenant follow. The appends are
  granted while no context is free, so they carry context 0, and the search
  must still find sequence 64 at position 8 of slice 0 in its third slot.

These survive, and we found no difference at the top's ports:

* top 25, the release flop of the first strip merge stuck at 1, so that
  merge is never reset. Its reset flops (``pair_valid``, ``unknown_valid``,
  ``more`` and ``stale``) load every cycle from the slices' report flops and
  the slot pipeline's stage 8 search flag, which are reset. The release flops
  hold every unit in reset for at least two edges, even for the shortest
  pulse on ``rst_n``, because the synchronizer releases two edges after the
  pin. The strip merge may register a live report at the first of those
  edges, but it loads zeros at the second, and the final merge, which is in
  reset at both, never takes its output.
* top 27, the reset term of the span clock gate of ring 18 in slice 4, so
  that span keeps its value through a core reset. Every use of a span needs
  a slot of its ring or a walker mark, and both need tenant 9 enabled,
  whose enable clears the span by configuration first. Until then
  ``room_move`` of that ring is low, because the gap is reset and the S5
  term needs a gap at least as large as the low bits of the span.
* slice 1, 14, 17, 28, 92 and 102, as argued in bench-4.

Results
-------

Signoff's mutants check on the same draw, after the cases::

    keta_mrp  pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
    keta_mrp  pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    mrp_slice pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    mrp_slice pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

==========  ============  ==================  ==================  =====
Level       Draw          Before              After               Bar
==========  ============  ==================  ==================  =====
keta_mrp    all           26 of 30 (86.7%)    28 of 30 (93.3%)    85%
keta_mrp    control       19 of 20 (95%)      20 of 20 (100%)     70%
mrp_slice   all           26 of 30 (86.7%)    26 of 30 (86.7%)    85%
mrp_slice   control       16 of 20 (80%)      18 of 20 (90%)      70%
==========  ============  ==================  ==================  =====

The before figures come from build/signoff/mutants-top-1 and
mutants-slice-1, and the after figures from mutants-top-3 and
mutants-slice-3. The first pass (mutants-top-2 and mutants-slice-2) gave
26 of 30 and 20 of 20 at the top, and 26 of 30 and 18 of 20 on the slice.

Bench time
----------

Signoff's bench check on this bench, with four cores::

    PASS  bench        16 of 16 items passed, 54 s
    figures: bench_requests_per_kcycle=996.5 ... bench_latency_cycles=11 ... rtl_simulation_s=25.658

The runs, one after the other on one core, in simulated time and in wall
time. The before times were taken while a mutants check used three other
cores, and the after times with the machine otherwise idle.

==============  ===========  ===========
Run             Before       After
==============  ===========  ===========
workload        7 us         7 us
latency         11 us        14 us
burst           3 us         3 us
long_list       8 us         10 us
room            14 us        15 us
results_stall   4 us         4 us
spill           4 us         4 us
busy            5 us         5 us
registers       7 us         8 us
resets          22 us        22 us
vectors         25 us        25 us
mixed           25 us        25 us
all, wall time  31.2 s       31.4 s
==============  ===========  ===========

``FIGURE requests_per_kcycle`` stays at 996.5 and ``FIGURE latency_cycles``
at 11.

Not checked
-----------

Gate simulation, coverage and the sequence run were not run again. Three of
the new cases depend on the scheduler's timing. The head search case checks
that its searches were not held, but a move that came earlier than on this
RTL, before the head search is granted, would leave it passing without
testing the move read. The wide-gap case needs the moves to alternate with
the five-slot searches, so that ten live heads outlast the nine retires,
and does not check that the gap reached eight. The busy-context case has no
check that every context was taken when the appends were granted.
