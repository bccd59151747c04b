top-place-5: strip registers back in the strips, the state left at the end
=========================================================================

The strip merge registers went back to the strips with their logic, as in
top-place-3. The 28 places and the cycle 9 compares of top-place-4 stay,
and the compare of the candidate that the last winner took is now formed
for the first candidate of every pair and picked by the taken check.
Synthesis gave 59,410 cells, 53,400 of them logic cells. After global
placement and repair::

    tns max -7493552.00
    wns max -2596.86
    Instance count before 73241, after 83150

=================  ============  ============  ============  ============
Unit               top-place-2   top-place-3   top-place-4   top-place-5
=================  ============  ============  ============  ============
u_scheduler        -4,144        -2,348        -3,418        -2,597
u_tenant_state     -4,325        -2,587        -2,673        -2,565
u_final_merge      -2,689        -2,740        -3,780        -2,516
u_context_table    -4,093        -2,207        -2,730        -2,070
u_strip_merge3     -1,268        -1,850        -1,992        -2,068
u_request_buffer   -4,175        -2,540        -2,710        -2,020
u_move_control     -3,975        -1,867        -1,922        -1,659
u_slot_pipeline    -2,668        -1,680        -1,571        -1,227
u_result_port      -1,564        -1,008        -1,034        -714
u_spill_streamer   -1,717        -944          -1,912        -726
u_regs             -1,171        -1,497        -1,628        -1,573
all, TNS           -13,755,950   -7,731,042    -9,186,840    -7,493,552
=================  ============  ============  ============  ============

This is the best of the runs, and the top is still 2.6 ns short of closing.
Every worst path holds 20 to 40 gates and as many repair buffers again, so
wire in the 72 x 385 um column still costs more than the logic. The three
leading paths are these:

* ``spill_space`` through the eligibility, the deficit round-robin and the
  winner's place into the one-hot place select of the grant record (-2,597
  ps). The decode of the winner's place added two gates to the grant, and
  should be formed from each tenant's candidate before the winner is known.
* The verdict into the live count (-2,565 ps), from the cycle 9 compare
  flops through hit and retire.
* The final merge's last winner through the cycle 9 taken check and merge
  tree (-2,516 ps).

The core reset still misses by 1,985 ps into the tenant state, ``rst_n`` to
``req_ready`` by 719 ps, and the strip merges of the east slices by about
2,070 ps.

Detailed placement failed (DPL-0036) on 5,583 instances, after 5,141 cells
had been moved off the slice array to its edges, so there is no legal
placement of this state and ``make top-timing`` did not run. The figures
above are after repair. Hold and routing were not measured, and the
placement stage here repairs design rules only, not timing.
