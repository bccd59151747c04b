bench-3: control mutants, the sequence run and RTL coverage
===========================================================

On the round 3 RTL signoff's mutants check passed the draw over all modules
and fell short in control logic::

    OPEN  mutants      1 of 2 items passed, 2208 s
            fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)

Nine control mutants survived. Each changed a term whose effect the runs
either never reached or never timed, and we answered them with checks at the
ports. Every check was tried on a scratch copy of the RTL with the mutant
written in by hand, where the run failed, and on the unchanged RTL, where it
passed.

==============================================  =============================================  ==============  ============================================
Mutant                                          Effect at the ports                            Run             Mutant run
==============================================  =============================================  ==============  ============================================
90, 95: move request of tenant 14 stuck high    a move read every dozen cycles with nothing    latency         bursts of other tenants 2 cycles late,
                                                to move, which holds the tenant's lists and                    busy answers, tenant 14 at 14 cycles
                                                takes grant cycles from everyone
94: reissue link of buffer place 26 written     the second of two squashed searches in places  long_list       954 errors, filler places reissued
only while tenant + 2 has a reissue waiting     26 and 27 is never reissued
96: slice 4 forgets to walk ring 1 past the     the head stops at the end of a row, so a ring  room            2 appends spilled that fit
end of a row                                    loses retired positions for good
98, 99: few-live term of ring 9 in slice 7      no move for a span of five with four live      mixed           missing search at 20 cycles
and ring 27 in slice 0 inverted                 (S5), so every search takes two slots
102: full flag of ring 5 in slice 0 stuck low   a full ring takes one more append              room            33rd append appended, not spilled
==============================================  =============================================  ==============  ============================================

The new checks are these:

* latency: every enabled tenant now gets single requests, and then a burst of
  24 appends of its own, which must run at one request per cycle (the rule of
  T3). Single requests alone caught mutant 90 only once in 160 requests,
  because a stray move delays a request by more than one cycle only when it
  arrives in one of about two cycles out of thirteen. The bursts catch it in
  every tenant.
* long_list: the three searches of the 40-entry list of T19 are repeated with
  ``rsp_ready`` low, after 27, 26 and 25 error answers of disabled tenants
  fill the lower buffer places and two more wait in the result port. The
  first search needs a second slot, so the other two are squashed in the last
  places of the buffer.
* room: in three-row rings, positions 3 to 5 of every slice are matched
  behind a live head at 2, and then 2 itself. The walker must pass 2 to 5
  across a row, so seven more appends a slice fit exactly. After that every
  ring of every slice is filled with one-row rings, and one more append to
  each list must spill, first on the posted lists and, after a spill clear,
  on the unexpected ones.
* mixed: after the phase with five entries a slice, every slice of every list
  asks for four moves. The run waits 2,600 cycles, 32 lists by eight slices
  by four moves at two cycles of the move register each and a quarter more,
  and then sends one missing search to every list, which must keep the
  latency bound of 12 cycles. With 1,600 cycles the unchanged RTL still had
  moves pending and the check failed, and with 2,000 it passed.

Results
-------

Signoff's mutants check, run once at the end on the same draw, passed the
control draw and now fails the draw over all modules::

    OPEN  mutants      1 of 2 items passed, 2109 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)

==========  ==================  ==================  =====
Draw        Before              After               Bar
==========  ==================  ==================  =====
all         26 of 30 (86.7%)    25 of 30 (83.3%)    85%
control     11 of 20 (55%)      19 of 20 (95%)      70%
==========  ==================  ==================  =====

Mutant 109 (slice 0 marking ring 15 for the walker at reset and at
configuration) is now caught by the mixed run. These survive:

* 28, bit 1 of ring 11's base read as 0 by slice 4's walker, so the head
  wraps to the wrong row. Before, the ring turnover of the mixed run caught
  it by chance. The new probe delays that turnover by about 3,000 cycles,
  the random traffic meets the DUT in another state, and the wrap of that
  ring is no longer reached. This is the loss that puts the draw below its
  bar. It needs a directed wrap of the walker at the last row of every ring.
* 15, the search hold of tenant 15's posted list also raised while tenant 5
  has a move open. Only the latency of that list changes, and only during
  another tenant's moves. A check that every other list keeps the latency
  bound while one tenant moves caught it on the scratch RTL, but on the
  unchanged RTL the per-tenant bursts that follow then drew busy answers,
  so it was taken out again.
* 104, slice 3's mark of ring 20 for the walker is dropped whenever the
  walker picks another ring in that cycle. A lost mark matters only for a
  retire at the head that the walk in progress has not read, and then only
  when another ring of that slice is marked in the same cycle and the
  walker's round-robin pointer lies between the two. We found no stimulus at
  the ports that sets this up on purpose.
* 18, 26 and 30, as in bench-2: a context that marks the other list of its
  tenant busy, the reset term of one span clock gate (the span of a ring
  without rows is never read, and configuring the ring clears it), and one
  bit of a retired ring's gap read, which changes only when moves are asked
  for.

Sequence wrap (R8)
------------------

The new sequence run holds one receive in slice 0 of a list while appends
and searches pass it in batches of 24, three entries a slice, until the
list's count is 2^22 ahead and a search reads the receive as stale. Every
result is checked against the reference in order, the 15-bit sequence of the
results wraps 128 times on the way, and at the end the list-full bit must be
set, the stale receive must miss, and clearing the bit must let the next
search set it again. The receive is moved along its ring as the ring turns
over, and a move keeps its sequence. An append and its search take about 3.4
cycles, because the held head makes some searches need a second slot.

The full run passed on the RTL::

    sequence: 4194304 appends and searches in 14388805 cycles, 4660306 busy answers
    BENCH PASS
    - Verilator: cpu 5284.838 s on 1 threads; allocated 50 MB

It took 88 minutes of CPU. The busy answers come from batches offered
faster than a held list is granted, and each refused request is sent again.

The run is left out of the twelve and started with ``make bench-long``, and
``+pairs=N`` gives a shorter one. Batches of 24 came out of a trial: single
pairs took 4 cycles each and most requests were answered busy while a
two-slot search held the list.

Coverage
--------

signoff's coverage check (``signoff run signoff/keta_mrp.toml --only
coverage``) now runs in CI with the twelve runs. On this bench it reads
99.88% of lines (1,671 of 1,673) and 99.36% of branches (465 of 468),
against 90% each. Not reached are the default state of the spill clear
state machine in ``mrp_regs_core``, the scan-mode arm of the reset
multiplexer in ``mrp_reset_sync``, and a quantum of 0 in ``mrp_scheduler``,
which the register block refuses.

Run time
--------

Both benches ran side by side on the same loaded machine (simulated time,
CPU seconds):

==============  ===============  ===============
Run             Before           After
==============  ===============  ===============
workload        7 us, 2.0 s      7 us, 1.9 s
latency         3 us, 0.8 s      6 us, 1.5 s
burst           3 us, 0.8 s      3 us, 0.8 s
long_list       8 us, 2.2 s      8 us, 2.4 s
room            1 us, 0.4 s      7 us, 1.9 s
results_stall   4 us, 1.1 s      4 us, 1.1 s
spill           4 us, 1.1 s      4 us, 1.0 s
busy            5 us, 1.5 s      5 us, 1.4 s
registers       7 us, 2.1 s      7 us, 2.0 s
resets          26 us, 6.2 s     26 us, 6.3 s
vectors         26 us, 7.5 s     26 us, 7.6 s
mixed           18 us, 5.2 s     22 us, 6.7 s
all             112 us, 30.9 s   125 us, 34.8 s
==============  ===============  ===============

``FIGURE requests_per_kcycle`` stays at 996.5 and ``FIGURE latency_cycles``
at 11.

Not checked
-----------

Gate simulation and the bench check of signoff were not run again. The
sequence run was not tried against a mutant, and the stale flag was seen
only through STATUS and the results of this one list.
