bench-1: first testbench runs on the full RTL
=============================================

The first runs of the twelve testbench runs on the assembled RTL (top,
slices and register block) passed nine and failed three::

    fail run/test=registers: BENCH FAIL 467 errors, first at: result for id 136 op 2 tenant 10 ...
      got id 136 spilled ..., expected id 136 appended ...
    fail run/test=resets: BENCH FAIL 1423 errors, first at: result for id 171 op 3 tenant 0 ...
    fail run/test=vectors: BENCH FAIL 2 errors, first at: vector result for id 109 op 0 tenant 0 ...
      got id 109 miss ..., expected id 109 hit ... seq 11

Three design faults lay behind them: a list-full bit set with no old entry
in the list (appends then spilled), a search that missed a live entry in a
40-entry list matched in random order, and an append spilled one entry
early at quota. The RTL was corrected at each cause, and the same runs then
passed, with ``bench_latency_cycles`` 11 and ``bench_requests_per_kcycle``
996.5 (988.2 before), which is still short of the goal of 1000. The runs
took 47 s, then 64 s as runs grew, against the 40 s aim.
