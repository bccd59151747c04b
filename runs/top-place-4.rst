top-place-4: strip merge registers in the west column, 28 places
================================================================

This run moved the strip merge registers into the west column region,
leaving only the gates in front of them in the strips, so that the run
back from the east slices would fall in cycle 8 as the budgets assume. It
also took two RTL changes. The place store shrinks from 32 to 28 places,
the 16 + ``SEARCH_CONTEXTS`` of the specification, which the bench passes
at the same 996.5 results per 1,000 cycles. The bounds of unknown slices
are compared with both half winners in cycle 9, so cycle 10 only picks one
comparison. Synthesis gave 58,761 cells (52,900 logic cells).

The run was worse than top-place-3::

    tns max -9186840.00
    wns max -3779.63

=================  ======================  ======================
Unit               top-place-3, worst ps   top-place-4, worst ps
=================  ======================  ======================
u_final_merge      -2,740                  -3,780
u_scheduler        -2,348                  -3,418
u_context_table    -2,207                  -2,730
u_request_buffer   -2,540                  -2,710
u_tenant_state     -2,587                  -2,673
u_strip_merge3     -1,850                  -1,992
u_spill_streamer   -944                    -1,912
u_slot_pipeline    -1,680                  -1,571
=================  ======================  ======================

The worst path now runs inside the final merge, from the last winner's
flops through the taken check and the cycle 9 compare of the slice whose
taken candidate had a third match. That compare waited on the taken
check's multiplexer. With the strip registers in the column, the strip
logic reaches them over 500 um of wire within cycle 8, and the column holds
656 more registers. The grant loop also got worse, which this run does not
separate from the placer's noise.

The strip registers go back to the strips. The compare of the taken
candidate is formed for the first candidate of every pair and picked by
the taken check. The run was stopped in detailed placement, and its
figures are after repair.
