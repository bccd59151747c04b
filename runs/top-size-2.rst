top-size-2: the top's logic cells from 43,574 to 41,164
=======================================================

After top-size-1 signoff's size check still counted 43,574 logic cells
against the ceiling of 42,000. This round merged two RTL branches: the
size work on the request buffer, scheduler, register block, ring
configuration and move control (commits f375eb0 to 6ad3e6f), and the
timing work on the final merge and strip merges of top-timing-1 (8cdb791),
which removed logic as well. Every count is from ``make top-netlist`` and
``signoff run --only size`` on the merged RTL of commit 80e4089.

Changes
-------

* The waiting queue's entries and busy ids load without waiting for the
  refusal, because a refused request is written past the last waiting
  entry, where the count never reaches it. The places keep a two-bit
  outcome, and the quantum credit loads without a decrement.
* The ring configuration reads its two rings through the register block's
  ring pair select, which the enable's check leaves on the new tenant, in
  place of a 32-way read. The reissue pop takes the next link with the
  grant record's one-hot place select.
* The enable's ring check compares one ring a cycle against the new
  tenant's two rings (35 cycles instead of 19), with four compares and one
  adder instead of eight and two.
* The move flag is registered, and the retire picks between the two
  outcomes of the grant in the at-quota decision.
* From top-timing-1: the strips keep their own shift of recent winners,
  the final merge's south copy of the record and the halves' selects are
  gone, and the picks are one-hot.

A branch of this round also cut the request buffer from 28 to 24 places
(12 waiting). It was taken out again before the merge, because the rest
reached the ceiling at the specification's 28 places, and because the
testbench's long-list run relies on 28.

Result
------

Logic cells by unit, from the flops and clock gates of each unit plus the
combinational cells in their input cones (shared cones split evenly):

====================  ===========  ==========
Unit                  e8f0c21      80e4089
====================  ===========  ==========
request buffer        10,242       10,131
tenant state          6,400        6,363
final merge           5,235        4,565
register block        3,529        3,310
scheduler             2,517        2,420
slot pipeline         2,304        2,318
move control          1,949        1,912
result port           1,785        1,780
spill streamer        1,557        1,558
four strip merges     5,868        4,926
context table         1,117        1,086
ring configuration    627          349
rest                  443          446
total                 43,573       41,164
====================  ===========  ==========

signoff's size check on 80e4089 passes: 41,164 logic cells (44,427 mapped,
12,505 registers). The testbench passes all twelve runs with 996.5 results
per 1,000 cycles and a latency of 11 cycles, and signoff's function checks
pass (coverage, and mutants with survivor 24 of this draw, the reset
release flop of one slice held at 1). ABC's mapping of the merge logic has
moved by up to 300 cells between syntheses, so the margin is about 800
cells. The merged RTL has not been placed in this run.
