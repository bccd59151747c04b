bench-12: the late squash, the walker's two-position pass and the strip's two claims
====================================================================================

This round added cases for top survivor 8 (T38) and slice survivor 27
(T39), settled the spill that a first attempt at the slice case could not
explain (T41), brought T33 and T34 of the test plan in line with the final
merge's five-slot skip, and added T40 for the strip's two claims. All
twelve runs pass on the RTL of 876c5fe, with ``FIGURE
requests_per_kcycle 996.5`` and ``FIGURE latency_cycles 11`` as before.

Late squash (top survivor 8)
----------------------------

A search granted in the cycle of its list's squash verdict is seen by the
scheduler too late, so the slot pipeline kills it one cycle later by
comparing its ring with the stored squash ring. Signoff's survivor holds bit
1 of that stored ring at 1, so the kill is missed for every ring with bit 1
clear. T38 in the burst run repeats T33's pair bound on ring 0 (tenant 0,
posted list), matches at appends 0, 1, 8, 9 and 10, three searches back to
back, and a fourth search accepted nine cycles after the third, which puts
its grant in the cycle of the third one's squash. The case checks the
acceptance spacing and that the first two searches answer at the pipeline
latency and the third does not, so the grants fall as planned.

On the RTL the four searches answer after 11, 11, 32 and 35 cycles, with
hits of 0, 1, 8 and 9. On a scratch copy of ``mrp_slot_pipeline.sv`` in the
build folder with bit 1 of the stored ring forced to 1, the fourth slot
escapes and takes 8 ahead of the third::

    ERROR cycle 2690: result for id 137 op 0 tenant 0 key 001a000000000000 wild 0 handle 0000038a accepted at cycle 2657: got id 137 hit tenant 0 op 0 handle 00000386 seq 9, expected id 137 hit tenant 0 op 0 handle 00000385 seq 8
    ERROR cycle 2690: result for id 138 op 0 tenant 0 key 001a000000000000 wild 0 handle 0000038b accepted at cycle 2666: got id 138 hit tenant 0 op 0 handle 00000385 seq 8, expected id 138 hit tenant 0 op 0 handle 00000386 seq 9

The spill of the first attempt
------------------------------

The first attempt at the slice case matched position 7 and then the head
at 6 in the full three-row rings that the room run's walker case leaves,
and expected two more appends a slice to fit. On the unchanged RTL the
first append of every slice went on chip and the second (sequence 152 and
up) spilled. That spill is legal. A probe of ring 0 in slice 0 (positions
32 to 43, absolute) shows the order of events::

    probe 3379: head 38 tail 38 span 12 gap 0 full 1 room_full 1 room_move 0
    probe 3464: head 38 tail 38 span 12 gap 1 full 1 room_full 1 room_move 0
    probe 3498: move read ring 0 head 38
    probe 3501: head 39 tail 39 span 12 gap 1 full 1 room_full 1 room_move 1
    probe 3504: head 40 tail 39 span 11 gap 0 full 0 room_full 1 room_move 0
    probe 3749: head 40 tail 39 span 11 gap 1 full 0 room_full 0 room_move 0
    probe 4060: head 40 tail 40 span 12 gap 1 full 0 room_full 0 room_move 0
    probe 4066: move read ring 0 head 40
    probe 4180: head 39 tail 38 span 11 gap 0 full 0 room_full 1 room_move 0

The match of position 7 leaves a full ring with a live head and a retired
position, so the slice asks for a move (specification, section Moves). The
move carries the head entry to the tail, which in a full ring is the head's
own word, and the walker then passes 7. The search for the old head entry
finds it at the tail and retires it there, so the span of 11 holds a
retired position at its newest end and only one append fits. After that
append the ring is full again with a retired position, and ten moves, one
every 12 cycles, are needed before that position reaches the head and the
walker frees it. The second append of each slice arrives long before that,
sees ``room_full`` and spills, as the specification allows, because room is
counted by span and an append never waits for room. The attempt's
expectation came from the reference model, which counts room by live
entries and so holds only once housekeeping has finished. The walker also
passed one position at a time there, so the attempt would not have caught
the mutant.

The case is kept in the room run as T41, arranged so that the model's
expectation holds: one append a slice, then a wait of 1,100 cycles for the
160 moves of the sixteen rings, then the second and third appends, of which
the third must spill. The moves take between 800 and 900 cycles on this RTL
(the run fails with a wait of 800 and passes with 900).

Walker's two-position pass (slice survivor 27)
----------------------------------------------

The mutant clears, in one bit of the walker's new span, the term that is
selected when the walker drops three (two retired positions passed with no
append), so the span comes out short by that bit's weight and later
searches stop reading before the newest positions. Which bit of the span
signoff's netlist mutant sits in is not given, so a scratch copy of
``mrp_slice_rings.sv`` took the bit from a plusarg, and every bit was tried
against the bench before and after this round:

===========  ==============================  ====================
Span bit     Bench of 876c5fe                This bench
===========  ==============================  ====================
0, 1, 4      caught                          caught
2, 3, 5-7    survived                        caught (room)
8, 9         survived                        survived
10           survived                        survived
===========  ==============================  ====================

T39 in the room run gives slice 0 of a 65-row ring (tenant 1, posted list)
257 entries. Position 1 is matched behind the live head while the span is
9, so no move is due, and the head is matched after the ring has filled, so
the walker passes positions 0 and 1 together and leaves a span of 255, in
which bits 0 to 7 are set. The search of the newest entry (sequence 2048)
then hits on the RTL and misses on every caught bit::

    ERROR cycle 16431: result for id 154 op 0 tenant 1 key 00e0000000000800 wild 0 handle 10001f9b accepted at cycle 15789: got id 154 miss tenant 1 op 0 handle 10001f9b seq 0, expected id 154 hit tenant 1 op 0 handle 10001f99 seq 2048

Bit 10 can never change a result, because the new span is at most 1,022.
Bits 8 and 9 need spans of 258 and 514 in one slice, which cost about 2,000
more appends for bit 8 and 4,000 for bit 9. Signoff's check shows the case
is enough for its mutant (below), so the case was kept at 65 rows.

T33, T34 and T40
----------------

The winner of the slot five back is skipped in the final merge as the
candidates land, and the strip's claims cover only the winners six and
seven back. T33's second half and T34's first half still described the
five-slot searches as strip skips. Both rows of the test plan, and the
comments of the burst run, now say which part of the skip meets each gap.
A probe of T33 on the RTL confirms the outcome the new row gives: the third
search answers after 23 cycles at five and six slots (squashed and
reissued) and after 11 at seven.

The window of seven slots puts the strip's two claims at its end, and no
case had one winner claimed by both. T40 gives each of four lists three
matches in one slice, on the even slices and then on the odd ones, and
grants searches six and seven slots after the one that wins the oldest. The
six-slot search must take the second match. The seven-slot search meets the
claim and the winner of the slot before together, keeps only the flag of
the third match, and must squash and take the third. The two tenants'
groups drain apart, because a first try placed them back to back and the
reissue of one tenant's squashed search took the grant of the other
tenant's seven-slot search, which then completed at eight slots.

Bench time
----------

==============  ===========  ==========
Run             876c5fe      This bench
==============  ===========  ==========
burst           6 us         7 us
room            16 us        23 us
other ten       123 us       123 us
all twelve      145 us       153 us
==============  ===========  ==========

The wide walk takes 5 us of the room run's increase and the turnover
2 us. Signoff's bench item gave ``rtl_simulation_s`` 32.0 s for the final
bench. An earlier check, before T41 and with a load average of about 7 on
the machine, gave 41 s and noted that this is over its 40 s mark (CI gave
28 s for the bench of 876c5fe).

Mutants
-------

Signoff's checks were run on the final bench (build/signoff/mut_final and
build/signoff/slice_final), and the slice's also on a copy of 876c5fe for
comparison::

    slice, 876c5fe:  OPEN  mutants  1 of 2 items passed, 378 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    slice, final:    FAIL  mutants  2 of 3 items passed, 380 s
        fail pending/*: nothing fails under the pending row mrp_slice:mutants: remove the row
    top, final:      PASS  mutants  2 of 2 items passed, 782 s
        note: survivor 24 (all): rtl/mrp_reset_release.sv:26: u_reset_release.rst_out_n[15] stuck at 1

==================  ============  ============  =====
Draw                876c5fe       This bench    Bar
==================  ============  ============  =====
slice, all          25 of 30      26 of 30      85%
slice, control      18 of 20      18 of 20      70%
top, all            28 of 30      29 of 30      85%
top, control        20 of 20      20 of 20      70%
==================  ============  ============  =====

The top's figures for 876c5fe are those of CI on f9db0df. Slice survivor
27 is caught by the room run and top survivor 8 by the burst run. Slice
survivors 1, 14, 17 and 28 remain, as argued in bench-4 and bench-5, and
top survivor 24 as argued in bench-9. The slice's control draw has the
same two survivors with both benches, in the report register of
``mrp_slice.sv`` (92, ``rpt_more`` inverted, and 102, ``rpt_stale`` held
at 0). The second needs an entry 2^22 appends old, which only the sequence
run reaches. The first was not looked into. Both slice draws now clear
their bars, so the slice's check fails only on the pending row of its
mutants, which must now be removed. Coverage on the top's run is 1,812 of
1,814 lines (99.9%) and 477 of 479 branches (99.6%), missing the same two
points as in bench-9.

Not checked
-----------

Bits 8 and 9 of the walker's span have no case. The sequence run, gate
simulation and the slice's other checks were not run.
The scratch mutant copies and probes live in the build folder only.
