throughput-1: moves beside other slots, on branch throughput-1
===============================================================

The workload's goal of 1,000 results per 1,000 cycles is missed by 3.5 on
the workload's seed, and bench-9 put 69% of the missing results over six
seeds on move slots (two granted slots a move). This attempt took moves off
the grant. It stands on branch ``throughput-1`` (specification 6396032,
pipeline model b27b4d0, RTL d39efd7, record in the specification 886eb71)
and was not merged.

Change
------

A move read or write rides beside a granted slot that leaves the move's
slice idle in cycle 6, that is any slot that is neither a search nor an
append to that slice. The slice takes it from four new inputs
(``move_valid``, ``move_write``, ``move_ring``, ``move_target``) at its
slot input flops, and the top makes the same decision one cycle later
from its launch flops, so both sides agree. One move is open at a time. It
opens once no search of the list holds a context, and nothing of the list
is granted until its write is taken. After eight offers in a row that no
slot takes, the scheduler leaves one cycle empty to carry it, so a move
still costs at most two empty slots under pure search load. The move
conditions were kept: a trial with "retired position and span of four or
more" gave 993.2 on seed 1 but 983.2 over six seeds, with 186 to 309 moves
a window instead of 29 to 73.

The pipeline model passed at its smallest colliding size (4,738,314 states
in 149 s, and the wide variant 4,641,332 in 133 s), and the protocol model
was unchanged. The twelve bench runs passed, and signoff's bench item
passed (``bench_requests_per_kcycle=988.8``, ``bench_latency_cycles=11``).

Result
------

Results per 1,000 cycles, and the cycles without a result in this run by
the slot that the verdict stage held:

====  =======  =============  ==========  ======  ========  ===========
Seed  rtl-9    throughput-1   Continuing  Killed  No grant  Empty grant
====  =======  =============  ==========  ======  ========  ===========
1     996.5    988.8          34          7       3         1
2     987.5    989.5          34          4       2         2
3     968.8    991.0          28          5       1         2
4     973.8    992.2          26          4       1         0
5     975.5    986.0          44          10      1         1
6     957.5    983.5          49          12      3         2
all   976.6    988.5          215         42      11        8
====  =======  =============  ==========  ======  ========  ===========

No slot is lost to a move any more, and the mean over 24 seeds rose from
968.6 to 987.4. On the workload's own seed the figure fell, because
continuing slots rose from 4 to 34. Over the six seeds, in 181 of the 247 first slots that met
a span above four positions, the slice held more than four live entries
of the list, which no move can shorten. Appends go to slice n mod 8 of
their list's append count, and matches out of order leave some slices
with five or more live entries of a list of at most 32. Reading one row
a slot, such a slice needs a second slot whatever the moves do.

Decision
--------

The change was not merged. It lowers the figure that the goal reads, and
with its empty grants the scheduler no longer grants a slot in every cycle
under sustained load, which rtl-9 does (bench-9 found no cycle without a
grant but one on seed 3). It also adds four slice inputs, which the
slice's constraints and pin script do not yet name, and the top's logic
count after it was not measured (41,806 of 42,000 before).

What was not checked
--------------------

Coverage, mutants and gate simulation were not run on the branch, and no
testbench case was written for the new rules (moves waiting beside
searches of their own slice, an append of the moving list in the opening
cycle, an enable during an open move, and the opening order). The model
opens moves from the slices' current state, without the one-cycle mask,
and does not model the fallback after eight offers.
