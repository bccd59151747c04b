bench-7: the strip's claimed-winner skip and the busy-context case
==================================================================

Signoff's mutants check on a77120a, with the bench unchanged, left three
survivors at the top (build/signoff/mut-before)::

    PASS  mutants      2 of 2 items passed, 892 s
        note: survivor 12 (all): rtl/mrp_strip_merge.sv:145: u_strip_merge2.kept[2] stuck at 1 in '!kept[2*x]', in the logic of u_strip_merge2.first_rank
        note: survivor 25 (all): rtl/mrp_reset_release.sv:21: u_reset_release.g_unit[8].release_q stuck at 1
        note: survivor 27 (all): rtl/mrp_slice_rings.sv:589: '~rst_n' stuck at 0, in the logic of u_slice4.u_rings.g_ring[18].u_span_gate.enable

Survivors 25 and 27 are the ones argued in bench-4 and bench-5, and nothing
here changes those arguments.

Survivor 12
-----------

In the mutated netlist the stuck bit reaches only the two picks of strip 2
that name the odd slice's first kept candidate (slice 5). The orders between
the candidates still use the true bit. So whenever slice 5's older match
has been skipped in the strip and its younger one is kept, the strip passes
the skipped entry in its place, with that entry's handle and sequence. The
specification, section Search, says that the strip alone skips the winners
of the slots five to seven before the search, and the final merge checks
only the four younger ones, so the skipped entry is matched a second time.

The 32-message burst (T3) never shows this. There the even slice of every
pair holds an older candidate than the odd slice's younger match, and that
candidate is not a recent winner, so the pair's first candidate is the even
slice's and the final merge never reads the second. The mutant shows only
when slice 5's candidate is the one taken: either slice 4 has nothing
older, or slice 4's candidate was won within the last four slots and is
skipped in the final merge.

Two cases were added to the burst run (T34), one for each way:

* Four lists, each with its only two matches in one slice, eight appends
  apart, on the even slices in one pass and the odd slices in the other.
  The four searches that win the older matches are followed five, six and
  seven slots later by four that must take the younger ones. The case
  checks that each later search was accepted exactly that many cycles after
  its winner and that both answered at 11 cycles. The remaining entries are
  then searched four slots apart, so that none of them is skipped in a
  strip.
* Fourteen back-to-back searches of a list whose matches lie in slices 1
  to 7. For pairs 1 to 3 the odd slice's older match was won seven slots
  earlier and the even slice's first candidate one slot earlier, so the
  pair's second candidate is taken.

On a scratch copy of the RTL with the mutant written in as signoff places
it (the odd slice's rank read as 0 in the two picks of strip 2 only), the
burst run fails::

    ERROR cycle 3416: strip skip, slice 5, 5 slots: later search answered id 160 hit tenant 15 op 0 handle f000057f seq 53, not a hit of 61
    ERROR cycle 3878: result for id 250 op 0 tenant 14 key 001f000000000000 wild 0 handle e00006fb accepted at cycle 3866: got id 250 hit tenant 14 op 0 handle e00006e5 seq 101, expected id 250 hit tenant 14 op 0 handle e00006ed seq 109

The first line is the five-slot pass on slice 5. The six- and seven-slot
passes fail too, but they inherit the entry that the double match left
live, so only the first pass is a clean result. The second line is the
back-to-back burst. The unchanged RTL passes both. A first copy that forced
the rank to 0 everywhere in the strip, orders included, already failed the
32-message burst, and the mutated netlist showed that the orders keep the
true bit.

Busy contexts
-------------

The long_list case for slice mutant 96 (a three-slot search in context 0,
eleven two-slot misses and four appends of tenant 6) checked only the
results. A context is held from the search's first grant to cycle 12 of its
last slot (specification, section Search), and a slot is granted ten cycles
before its result is presented. The slots of one search are at least ten
cycles apart, so a search of n slots provably holds its context from 10n
cycles before its result up to the result. The case now checks that:

* at least one append was granted while all twelve contexts were held in
  this sense,
* a one-slot search of tenant 7, accepted one cycle after the last append
  and eligible while every context was held, is granted only after the
  first release (its result at least 11 cycles after the first search
  result), and hits.

On this RTL only the second append is proved. The first is granted before
the last search's first slot can be shown from the ports, and the last two
come after the first release, because the continuing slots of tenants 0 to
5 take turns with tenant 6. The late search is accepted at cycle 8061, the
first context is released at 8068 and the search is granted at 8074.

On a scratch copy whose context table always reports a free context, the
run fails::

    ERROR cycle 8079: result for id 100 op 0 tenant 0 key 00e0000000000040 wild 0 handle 00000665 accepted at cycle 8044: got id 100 miss tenant 0 op 0 handle 00000665 seq 0, expected id 100 hit tenant 0 op 0 handle 000004a4 seq 64
    ERROR cycle 8085: busy contexts: the late search was granted in cycle 8068, while every context was held until cycle 8068

The late search took context 0 and overwrote the three-slot search's
descriptor, which then missed. The timing check fails with no margin,
because on the copy the late search waits for its turn of the round-robin
until the release cycle itself. The result check does not depend on that.

Results
-------

All twelve runs pass. Signoff's mutants check on the new bench, on the
same draw (build/signoff/mut)::

    PASS  mutants      2 of 2 items passed, 901 s
        note: survivor 25 (all): rtl/mrp_reset_release.sv:21: u_reset_release.g_unit[8].release_q stuck at 1
        note: survivor 27 (all): rtl/mrp_slice_rings.sv:589: '~rst_n' stuck at 0, in the logic of u_slice4.u_rings.g_ring[18].u_span_gate.enable

Mutant 12 is now caught by the burst run.

==========  ==================  ==================  =====
Draw        Before              After               Bar
==========  ==================  ==================  =====
all         27 of 30 (90%)      28 of 30 (93.3%)    85%
control     20 of 20 (100%)     20 of 20 (100%)     70%
==========  ==================  ==================  =====

Both runs set aside mutants 9 and 22 and proved one control mutant
equivalent. Wall times of ``make bench``, one run after the other on one
core with the machine otherwise idle, and simulated time:

==============  ===========  ===========  ===============
Run             Before       After        Simulated time
==============  ===========  ===========  ===============
burst           0.9 s        1.3 s        4 us, now 6 us
long_list       2.3 s        2.3 s        10 us
all twelve      33.7 s       33.1 s
==============  ===========  ===========  ===============

The other runs did not change. Signoff's bench check gives
``rtl_simulation_s`` of 28.2 before and 27.7 after. ``FIGURE
requests_per_kcycle`` stays at 996.5 and ``FIGURE latency_cycles`` at 11.

Not checked
-----------

Survivors 25 and 27 remain, as argued in bench-4 and bench-5. The first
``make bench`` after a fresh build of a77120a took 43.1 s, over the 40 s
limit, and 33.7 s when repeated, so the limit holds only with some luck on
a busy machine. The slice's mutants check was not run, so slice mutant 96
was not tried again on the changed busy-context case, although its
searches and appends are granted in the same cycles as before. The first
append of that case is probably granted while every context is held, but
the ports cannot show it. Gate simulation, coverage and the sequence run
were not run.
