top-place-8: strip copies kept apart, the place read moved to stage 3
=====================================================================

The RTL of this run stood on branch top-round-4 (commit a587af6), which was
lost with the machine it was on, and was not merged into main, because round
4 placed worse than round 3 in both timing and size (see top-place-9).

The RTL is that of top-place-7 with four changes. Each strip now takes only
the winners that name one of its two slices, under an enable of its own, so
no two strips and no strip and the final merge hold flops with the same
inputs. The slot flops of the strips are kept, which holds as long as every
copy in the group is kept. The retire ring and index are held once per strip
under an enable for the strip's pair. The scheduler registers the winner's
place in binary, and the buffer decodes it in stage 3, which takes the decode
and the wire to the places out of the grant. The quota compares of the tenant
state use one difference per tenant instead of three magnitude compares, and
the merge's unknown sources fall from twelve to eight, because the strip's
bound also covers the unseen match of a slice whose last report was taken.

Synthesis gave 61,167 cells, 55,549 of them other than buffers (top-place-5:
59,410 and 53,389), against the ceiling of 42,000. The netlist holds 40
winner index flops, four context flops, one search flop and five retire
ring flops in each strip, and 16 release copies in ``u_core_reset``.

Timing
------

Setup slack in ps at SS with ideal clocks, by endpoint unit:

=================  ==============  ==============  ==============
Unit               top-place-6     top-place-8     top-place-8
                   placed          after repair    placed
=================  ==============  ==============  ==============
u_final_merge      -3,134          -3,549          -3,952
u_scheduler        -2,781          -3,352          -3,331
u_tenant_state     -2,335          -2,859          -2,851
u_request_buffer   -2,093          -3,669          -3,629
u_context_table    -2,032          -3,553          -3,555
u_move_control     -1,775          -2,781          -2,748
u_strip_merge3     -1,647          -593            -1,017
u_strip_merge2     -1,440          -534            -1,300
u_regs             -1,563          -421            -406
worst slice        -1,427          -172            -299
u_spill_streamer   -1,123          -1,802          -1,942
u_slot_pipeline    -977            -1,781          -1,920
u_result_port      -696            -1,637          -1,672
all, TNS           -7,514,030      -7,436,934      -7,599,758
=================  ==============  ==============  ==============

From ``make top-timing``, the worst setup slack at SS is -3,952 ps between
registers, -3,557 ps at a clock gate enable and -642 ps from ``rst_n`` to
``req_ready``. At FF it is -2,462 ps. Hold is met at both corners with ideal
clocks, the least margin being 9 ps at FF into ``u_request_port``. The Vt
mix is 6.8% SLVT, 36.7% LVT and 56.4% RVT of 83,717 cells.

What moved
----------

The reset and the slice pins are close to closing. The worst path from the
core reset is now -117 ps (into the tenant state), ``u_regs`` went from
-1,563 to -406 ps, and the worst slice pin from -1,427 to -299 ps, now set by the slot
bus from the column rather than by the retire or the reset.

The final merge is now a loop over local flops, but its 944 cells spread
over the whole 385 um of the column, between the landing flops of the north
pairs and those of the south pairs. Its worst path, from the youngest winner
record through the skip check and the half picks to an unknown bound
compare, holds about 25 gates and more than 3 ns of wire::

     107   107 ^ u_final_merge.record_slice[0][1]$_DFF_P_/QN
     ...
      13  4745 v _105896_/Y (OAI21x1_ASAP7_75t_SL)
               -3549   slack (VIOLATED)

The grant loop lost 600 to 1,500 ps against top-place-6 without a change to
its logic. Its worst paths start at a waiting head's opcode in the buffer and
have a wire of 300 to 550 ps between nearly every two gates, for example::

      75    75 v u_request_buffer.gen_queue[11].gen_entry[0].opcode[0]$_DFF_P_/QN
     129   631 ^ _076902_/Y (INVx3_ASAP7_75t_R)
     108  1089 v _076917_/Y (AOI21x1_ASAP7_75t_R)
     176  1481 ^ _076918_/Y (NOR2x1_ASAP7_75t_R)
     137  1952 ^ _076919_/Y (AO33x2_ASAP7_75t_R)

The scheduler sits at 42 to 88 um and the buffer's queues at 114 to 322 um
up the column. Stage 3 lost about 900 ps, since the decode of the place now
follows the wire from the scheduler to the places. The result port lost
about 1 ns on the direct release, whose word select and skid load waited for
the verdict.

Open
----

The merge and the grant loop are set by where their cells are placed, not
by their depth. A region for the final merge at the middle of the column,
and one that holds the scheduler, the queues and the tenant state's grant
logic together, would be the next step in ``flow/keta_mrp/regions.tcl``.
The placement stage repairs design rules only, so every wire above is
buffered for slew and not for delay. Slew, clock tree, routing and real
hold were not checked.
