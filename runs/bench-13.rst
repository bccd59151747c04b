bench-13: slice survivor 92 and bits 8 and 9 of the walker's span
=================================================================

This round took up the two items that bench-12 left open in the slice's
mutants. Survivor 92 turns out to be invisible at the top's ports, and we
give the argument below instead of a case. Bits 8 and 9 of the head
walker's new span now have a case, T42 in the room run. All twelve runs
pass on the frozen RTL of 4f561a5, with ``FIGURE requests_per_kcycle
996.5`` and ``FIGURE latency_cycles 11`` as before.

Survivor 92
-----------

Signoff describes the mutant as ``rpt_more`` inverted in
``if (pick_search) begin`` of the report register in ``mrp_slice.sv``. In
its mutated netlist the inversion sits on the hold arm of that ``if``, so
the flop still loads ``pick_more`` with every report and toggles in every
cycle without one::

    assign _01610_ = rpt_more ^ _01675_[92];
    assign _00945_ = _00120_ ? _00117_ : _01610_;
    assign _00950_ = rst_n & _00945_;

Here ``_00120_`` is ``pick_search`` and ``_00117_`` is ``pick_more``.
``rpt_valid`` is loaded from ``pick_search`` at the same edge, so in every
cycle with ``rpt_valid`` high ``rpt_more`` holds the value of the RTL, and
it differs only while ``rpt_valid`` is low. The top reads ``rpt_more`` in
one place, the strip merge, as ``report_ok[x] && rpt_more[x]``, and
``report_ok`` needs ``rpt_valid``. The mutant therefore changes the slice's
``rpt_more`` pin between reports and nothing that reaches the strip merge's
``more`` flop, the final merge or any port of ``keta_mrp``. The Keta-MRP
interface (section Slice interface) defines ``rpt_more`` only for a report,
so a case that sees it would need a bench of ``mrp_slice`` on its own,
which the bench does not have. bench-4 had reached the same conclusion,
and bench-12 and the overview's Status section listed the mutant as not
analysed.

To check the argument we wrote the mutant into slice 0 of a scratch copy
of the RTL in the build folder, beside a shadow flop with the register's
unchanged logic and a check in every cycle that the two differ only while
``rpt_valid`` is low. All twelve runs pass on that copy.
``rpt_more`` differed from the shadow in 1,330 (spill) to 11,417 (room)
cycles of a run, and never with ``rpt_valid`` high. A copy without the
mutant gave no difference.

Survivor 102 sits on the same hold arm (``rpt_stale`` cleared between
reports) and is masked in the same way. The Status section gave as its
reason that only the sequence run reaches a stale entry. That is true, because
``rpt_stale`` is never set in the twelve runs, and the same scratch copy
shows no difference in any of them. But the sequence run would not catch
it either, because the change never reaches a report.

Walker span, bits 8 and 9 (T42)
-------------------------------

The mutant of bench-12 clears, in one bit of the walker's new span, the
term selected when the walker drops three, which happens when it passes two
retired positions with no append. The new span is then the old span less
two, so bit i can only show when bit i of (span - 2) is set. T39 leaves 255,
which covers bits 0 to 7. bench-12 estimated about 2,000 more appends for
bit 8, but a span of 258 in slice 0 is one entry more than T39 already
has. Bit 9 needs a span of 514, and so a ring of at least 129 rows and
about 2,100 more appends.

T42 continues on T39's ring, which now has 130 rows (520 positions a
slice) instead of 65. The walk is repeated twice. Position 3 is matched
behind the live head at 2, 24 appends take slice 0's span to 258, and the
head is matched, so the walker passes 2 and 3 and leaves 256. The newest
entry (sequence 2072) must then be found. The second walk does the same at
positions 4 and 5 with 2,064 appends, from a span of 514 to 512, and the
newest entry is sequence 4136. The newest entries that T39 and T42 find
are retired at the tail end of the span, so the ring keeps at most three
retired positions and no move is asked for. T39 is now a call of the same
task, and apart from the ring's size its stimulus and checks are
unchanged.

A scratch copy of ``mrp_slice_rings.sv`` took the cleared bit from a
plusarg, as in bench-12. The room run fails for bits 0 to 9 and passes for
bit 10 and on the unchanged RTL. The first errors for bits 7, 8 and 9::

    ERROR cycle 18263: result for id 234 op 0 tenant 1 key 00e0000000000800 wild 0 handle 10001feb accepted at cycle 17621: got id 234 miss tenant 1 op 0 handle 10001feb seq 0, expected id 234 hit tenant 1 op 0 handle 10001fe9 seq 2048
    ERROR cycle 20272: result for id 5 op 0 tenant 1 key 00e0000000000818 wild 0 handle 10002006 accepted at cycle 19620: got id 5 miss tenant 1 op 0 handle 10002006 seq 0, expected id 5 hit tenant 1 op 0 handle 10002004 seq 2072
    ERROR cycle 25631: result for id 24 op 0 tenant 1 key 00e0000000001028 wild 0 handle 10002819 accepted at cycle 24329: got id 24 miss tenant 1 op 0 handle 10002819 seq 0, expected id 24 hit tenant 1 op 0 handle 10002817 seq 4136

With bit 8 or 9 cleared the span of slice 0 drops to 0, so the search of
the newest entry misses. Bit 10 can still never change a result, because
the new span is at most 1,022.

Bench time
----------

Another job kept six cores of the machine busy during the whole round, at
a load of 9 to 15, so wall times varied by half from run to run. Simulated
time does not vary:

==============  ===========  ==========
Run             0e12cd9      This bench
==============  ===========  ==========
room            23 us        32 us
other eleven    130 us       130 us
all twelve      153 us       162 us
==============  ===========  ==========

``make bench`` took 40.5 s at a load of 10 before the change. Three pairs
run alternately on the same machine gave 68, 47 and 49 s for the bench of
0e12cd9 and 56, 46 and 56 s for this one, with the room run at 6.1 to
10.7 s before and 9.3 to 9.8 s after. The room run's increase is about
2.5 to 3 s on this machine.

Signoff's bench item gave these figures for ``rtl_simulation_s``. The
last two rows come from two pairs of checks run back to back, on a copy of
0e12cd9 and on this tree:

======================================  ===========  ==========
Check                                   0e12cd9      This bench
======================================  ===========  ==========
slice bench and mutants                 26.2 s       45.5 s
top bench, coverage and mutants                      38.6 s
top bench alone, first pair             35.3 s       37.3 s
top bench alone, second pair            33.0 s       31.3 s
======================================  ===========  ==========

The slice check on this bench warned that its runs took over 40 s, but it
ran at 3.0 to 5.5 us of simulated time a second against 5.4 to 6.4 in the
check on 0e12cd9, the eleven unchanged runs included. Within each pair
the two benches differ by about 2 s, in opposite directions, which is
within the noise. At the same speed the case adds 6% to the runs. On an idle machine we expect ``make bench`` to stay near
32 s, the 30 s that CI measured on 05afa38 plus 6%, which is under 35 s,
so the case was kept. This was not measured, because the machine was never
idle.

Mutants
-------

Signoff's checks ran on the final bench, the slice's in
build/signoff/slice_mut and the top's in build/signoff/top_mut, and the
slice's also on 0e12cd9 in build/signoff/slice_base::

    slice, 0e12cd9:  PASS  mutants  2 of 2 items passed, 355 s
    slice, final:    PASS  mutants  2 of 2 items passed, 413 s
        note: survivor 92 (control): rtl/mrp_slice.sv:566: rpt_more inverted in 'if (pick_search) begin', in the logic of rpt_more
        note: survivor 102 (control): rtl/mrp_slice.sv:566: rpt_stale stuck at 0 in 'if (pick_search) begin', in the logic of rpt_stale
    top, final:      PASS  mutants  2 of 2 items passed, 872 s
        note: survivor 24 (all): rtl/mrp_reset_release.sv:26: u_reset_release.rst_out_n[15] stuck at 1

==================  ============  ============  =====
Draw                0e12cd9       This bench    Bar
==================  ============  ============  =====
slice, all          26 of 30      26 of 30      85%
slice, control      18 of 20      18 of 20      70%
top, all            29 of 30      29 of 30      85%
top, control        20 of 20      20 of 20      70%
==================  ============  ============  =====

The top's figures for 0e12cd9 are those of CI on 05afa38, whose bench is
the same. The draws do not change, because signoff's draw holds no mutant
of the walker's span bits 8 and 9. The slice keeps survivors 1, 14, 17 and
28 (bench-4 and bench-5) and 92 and 102 (above), and the top keeps 24
(bench-9). Coverage on the top's run is 1,812 of 1,814 lines (99.9%) and
477 of 479 branches (99.6%). As in bench-12 it misses the default arm of
a case in ``rtl/mrp_regs_core.sv`` (lines 306 and 307) and the scan arm of
line 23 of ``rtl/mrp_reset_sync.sv``.

Not checked
-----------

The span mutant and survivors 92 and 102 were tried on scratch copies in
the build folder, not through signoff's netlist mutants, which do not draw
bits 8 and 9 of the span. The sequence run, gate simulation and the
slice's other checks were not run. Bench time on an idle machine was not
measured.
