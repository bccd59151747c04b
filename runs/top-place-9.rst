top-place-9: verdict-free result word, early winner lists, heads picked last
============================================================================

The RTL of this run stood on branch top-round-4 (commit a587af6), which was
lost with the machine it was on, and was not merged into main, because round
4 placed worse than round 3 in both timing and size (see top-place-9).

The RTL is that of top-place-8 with four changes aimed at the paths that
top-place-8 left worst.

* Result port. The word of a direct release is chosen by whether a place is
  finished, which comes from flops, and a hit's handle by the hit status.
  The skid word loads whenever it is empty and the port stalls, and only the
  valid flops and the place bookkeeping wait for the verdict.
* Final merge. Whether each of the three youngest winners belongs to the
  slot's list is registered in stage 9, from the list of the slot in the
  landing stage, so the skip check starts from flops.
* Scheduler. The waiting head's conditions (error, search and append
  eligibility, spill) are formed for both lists of a tenant, and the head's
  opcode, which comes from the far side of the buffer, picks among them.
  The tenant state gives its spill decision per list for this.
* Context table. A context is marked busy from the grant record in stage 3,
  and the free search leaves out the record's context, so the grant no
  longer reaches the table's flops. The scheduler covers the two grants that
  the registered list view misses from its record and a copy of it.

The bench passes every run (996.5 requests per 1,000 cycles, latency 11).
A copy of the RTL whose free search ignores the record's context fails the
workload, long_list and mixed runs.
Synthesis gave 62,592 cells, 56,779 other than buffers.

Timing
------

=================  ==============  ==============  ==============
Unit               top-place-6     top-place-8     top-place-9
=================  ==============  ==============  ==============
u_final_merge      -3,134          -3,952          -4,220
u_scheduler        -2,781          -3,331          -5,079
u_tenant_state     -2,335          -2,851          -5,101
u_request_buffer   -2,093          -3,629          -4,988
u_context_table    -2,032          -3,555          -937
u_move_control     -1,775          -2,748          -4,914
u_strip_merge3     -1,647          -1,017          -916
u_regs             -1,563          -406            -877
worst slice        -1,427          -299            -668
u_spill_streamer   -1,123          -1,942          -1,304
u_slot_pipeline    -977            -1,920          -1,363
u_result_port      -696            -1,672          -2,867
all, TNS           -7,514,030      -7,599,758      -10,700,695
=================  ==============  ==============  ==============

All figures are placed setup slack in ps at SS with ideal clocks. From
``make top-timing``, the worst slack is -5,101 ps between registers, -4,978
ps at a clock gate and -977 ps from ``rsp_ready`` into the skid word, and
-3,079 ps at FF. Hold is met with ideal clocks (least margin 11 ps at FF).
The floorplan and scan check (``make top-check``) passes, with 12,606 scan
flops in the top's five chains.

The context table, whose grant path was its worst in top-place-8, went from
-3,555 to -937 ps. Otherwise the changes did not decide these figures.
Global placement put the grant loop's units 100 to 200 um further north than in top-place-8 (the scheduler
at 141 to 259 um up the column instead of 42 to 88 um, the buffer at 225 to
362 um), and 10,271 cells had to be moved off the slice array against 7,652.
The worst path now starts at the scheduler's ``record_valid`` and reaches
the tenant state with 400 to 650 ps of wire between most gates. Between
top-place-8 and this run the same paths moved by 1.5 to 2.2 ns, far more
than any of the changes could, so a single run cannot rank RTL changes of a
few hundred ps. The flow itself repeats exactly: the same RTL with only its
comments changed and placed again, gave the same figures to the ps. The swing comes from how global placement answers small changes
to the netlist.

Open
----

The placement of the west column is not stable enough to measure the RTL.
Regions inside the column, for the final merge at its middle and for the
scheduler, the buffer's queues and the tenant state's grant logic together,
and timing repair after placement are needed before the remaining RTL work
can be judged. Slew, clock tree, routing and real hold were not checked.
