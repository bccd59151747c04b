top-route-34: repair round after routing on the mended top's route
==================================================================

Top-route-33's clean route (RTL of 64126e9) through the repair round after
routing of 4858f7f (``make top-route-repair-grt TOP_CORES=8``), on a copy of
the routed database (``5_2_route_unrepaired.odb``), and the detailed route
of the nets that the round changed (``make top-route-repair-drt
TOP_CORES=14``).

Repair round
------------

The first start of the round stopped at the leaf split: the tree stage of
the mended flow had split the leaf nets already (``clock_tree.tcl``), and
the split's new buffer names were taken, so the database returned no
instance. From 4858f7f the round splits only a database without the tree
stage's split buffers. The second start, extraction in its own session
included, took 10 minutes at eight threads. Its steps and figures, on the
extraction of the unrepaired route:

==========================================  ==============================
Step                                        Figures
==========================================  ==============================
Routed timing before the round              setup -94.8 ps (TNS -5,644 ps),
                                            hold -27.8 ps
Trunk slot taps (``slot_taps.tcl``)         none needed
Leaf clock nets                             split at the tree stage; none
                                            split here
Input ports that reach logic unbuffered     ``scan_in[16]``, ``scan_in[20]``,
                                            ``scan_mode``: one buffer each
Clock balance                               before: column 797.9 ps, strips
                                            748.0 (north) and 828.1 ps
                                            (south), slices 722.5 to
                                            797.8 ps; after: column
                                            821.1 ps, strips 822.3 and
                                            826.5 ps, slices 820.7 to
                                            843.4 ps; 1 delay buffer ahead
                                            of the column tree, 3 at the
                                            strips, 21 at the slices
Slew and capacitance, scan pins' case       97 slew and 2 capacitance
lifted                                      misses, 58 buffers, 49 resized
Setup by sizing: before, after              -117.0 ps (355 endpoints),
                                            +0.2 ps (167 resized, 134 of
                                            them by Vt, 10 clones, 25 pin
                                            swaps), 558 iterations
Functional hold: before, after              -27.8 ps (326 endpoints, worst
                                            the scan input of
                                            ``u_tenant_state.gen_live[13].
                                            count_n[9]``), +10.0 ps (296
                                            buffers)
Scan shift hold: before, after              -39.2 ps (10 endpoints, worst
                                            ``u_regs.u_core.address[0]``'s
                                            scan input), +10.0 ps (11
                                            buffers)
Legalization of the changed cells           623 cells, largest move 5.2 um
Cells new, resized or moved; nets to route  623; 1,398
==========================================  ==============================

The clock balance raised the column, the north strip and the early slices
to the latest group, which took setup from -94.8 to -117.0 ps before the
sizing. Every net that the round made or changed has no parasitics of its
own in the round, and the timer reads it as a wire load model (EST-0027),
so these figures hold only once the changed nets are routed and
extracted.

Detailed route of the changed nets
----------------------------------

The first route (4858f7f, fourteen threads) read the routing back as it
should: pin access took about 5 minutes, and its passes counted

=========  ==========  =========  ===================
Pass       Violations  Time       top-route-33's full
                                  route (12 threads)
=========  ==========  =========  ===================
0          8,536       32.8 min   32,337 in 55.7
1          4,884       35.2 min   5,288 in 89.1
=========  ==========  =========  ===================

at up to 41.3 GB by the router's count. Ten minutes into its third pass
it stopped with DRT-1231: the test enable pin of
``u_request_buffer.gen_place[3].bound_n[3]`` has no access point. The
round had not changed that flop or its net, as on top-route-30. The
retry of that commit then failed on its own, since the shell expanded the
``$_`` of the pin's name.

From 9684ffc the step reads the pins from the stopped route's log, and
before the first route it also destroys the wires of the test enable nets
of scan flops within 3 um of a cell that the round added, resized or
moved (in the cell's row or the rows beside it). On this round's database
that took 1,496 flops and 392 nets, 361 of them still routed, besides the
pin named by DRT-1231 (``make ... run RUN_SCRIPT=route_repair_unwire.tcl
TOP_UNWIRE_NEAR=3 TOP_UNWIRE_LOG=...``, 23 s). The second route started
on that database (``make top-route-repair-drt TOP_UNWIRE_NEAR=0``,
fourteen threads), and went slower with the 361 extra nets:

=========  ==========  =========
Pass       Violations  Time
=========  ==========  =========
0          12,208      41.6 min
1          5,175       38.0 min
=========  ==========  =========

at up to 41.6 GB. Halfway through its third pass, 93 minutes in, it
stopped with DRT-1231 again, now on the test enable pin of
``u_scheduler.gen_next[24].context_n[3]``. The step destroyed that net's
wires and started the route again, and that third route was stopped
while it read the design, to free the machine for CI.

The two nets of this run's DRT-1231 pins (``net62255`` with 30 pins and
``net62341`` with 23) were routed in the unrepaired database and kept
their wires through the round. Their flops' neighbours within 3 um in x,
in the row and the rows beside it, are all cells of the routed top that
the round neither moved nor resized (among them hold buffers and the
scan enable's own slew buffers from global routing). So the stop does not
come from the round's changes near the pin, and destroying the wires of
scan enable nets near changed cells did not prevent it. Each stop came in
a late pass, after 50 to 93 minutes, and each retry starts the route
again from its first pass, so a route of a repair round on this top
could not be finished in a session. The repaired top was not routed, and
no timing was read on it.

Open
----

- Why the router finds no access point on untouched scan enable pins in
  an incremental route of this top, while the full route of the same
  placement is clean (top-route-33), was not found.
- The top's layout will be redone for the RTL of rtl-2, so this round
  was not taken further. The scripts stay in the tree
  (``make top-route-repair``, 9684ffc).
