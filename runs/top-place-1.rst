top-place-1: the top through placement on the slice abstract
============================================================

The first top RTL was synthesized with the slices boxed and placed on the
abstract of slice-place-1 (LEF, and Liberty written from the placed slice).
The floorplan follows the plan: slices in two rows of four, the top row R0
and the bottom row MX, pins by edge, the top's logic in the west column and
the two strips. Placed cell area was 173,672 um2 including the slices, at
84% utilization.

Timing is far from closed::

    wns max -4260.38
    tns max -9537458.00

==================  =========  ==========
Unit                Endpoints  Worst ps
==================  =========  ==========
u_request_buffer    1,984      -4,260
u_tenant_state      1,568      -4,254
u_slot_pipeline     15         -4,003
u_scheduler         98         -3,994
u_final_merge       134        -3,719
u_strip_merge2, 3   164 each   -1,644
u_regs              958        -815
u_result_port       59         -787
==================  =========  ==========

The top was about 57,000 mapped cells of its own against the plan's 14,000,
and its worst paths run through the 32 request places with their 32-to-1
read ports, into the tenant state and the grant. The transport result port
also misses: ``rsp_ready`` reaches the ``rsp_data`` flops through the queue
pop logic, 122 ps late against the 0.44 ns left inside the block. The
causes lie in the RTL (the size of the place store and its read ports, the
depth of the grant's inputs, and ``rsp_ready`` feeding the queue pop) and
are the next work on the top. No later top placement has been judged yet,
so the top's placed timing stays open.
