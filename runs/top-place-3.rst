top-place-3: top logic in the west column, grant decoded by tenant, skid word
============================================================================

This run took the floorplan fix of top-place-2 and the first RTL changes.
Each change answers a path group of top-place-2.

* All unnamed logic joins the west column region, except the gates in
  front of the strip merge registers (7,700 cells left to the strips).
* The transport pins sit in a 100 um band at the middle of the west edge
  instead of along all of it, and the spill pins over the west column.
* The placement density is 0.70 instead of 0.55, so the column's cells no
  longer spread over its full 385 um.
* The result port releases a place whenever its skid word is free, and
  ``rsp_ready`` only enables the port flops and the skid word.
* The grant reaches tenant state, move control and the context table as the
  one-hot winner with each tenant's own candidate, and the grant record
  keeps the place, tenant and ring one-hot for the reads of cycle 3.
* The live count's neighbours and their quota compares are formed before
  the grant, and the room bits of the next target slice are picked from
  both candidates.
* Room and move requests come straight from the slices' report flops,
  which removes 512 flops.
* Status and sequence are written into the place by every slot at the
  verdict, so only the place's done bit and hit handle wait for it.
* The empty-ring flags and the just-granted check come from flops.

Synthesis gave 60,826 cells (54,600 logic cells), more than before, because
of the precomputed counts. After global placement and repair::

    tns max -7731041.50
    wns max -2740.25
    Instance count before 74457, after 82890

=================  ======================  ======================
Unit               top-place-2, worst ps   top-place-3, worst ps
=================  ======================  ======================
u_tenant_state     -4,325                  -2,587
u_request_buffer   -4,175                  -2,540
u_scheduler        -4,144                  -2,348
u_context_table    -4,093                  -2,207
u_move_control     -3,975                  -1,867
u_final_merge      -2,689                  -2,740
u_slot_pipeline    -2,668                  -1,680
u_strip_merge3     -1,268                  -1,850
u_result_port      -1,564                  -1,008
u_spill_streamer   -1,717                  -944
u_regs             -1,171                  -1,497
=================  ======================  ======================

``rsp_ready`` no longer fails. The result port's worst path now starts at
the core reset. The worst path of all runs from the strip merge registers
of slices 6 and 7, placed up to 600 um east, into the final merge, because
those registers stayed with their logic in the strips. The verdict into the
live count and the places follows at -2,587 ps, then the grant loop. The
core reset misses by 1,883 ps into the tenant state and by 1,365 ps into
the slices, because one flop drives every synchronous reset on the die.
``rst_n`` to ``req_ready`` misses by 406 ps, since the transport band now
lies 180 um from the reset pin.

The run was stopped in detailed placement to make room for the next one,
so its figures are after repair. Hold, routing and the detailed placement
were not measured.
