top-route-30: repair round on top-route-27's route, and its detailed route
==========================================================================

Top-route-27's clean route (work folder q51c, RTL of 4f561a5) through the
repair round after routing (``make top-route-repair``) with the additions
of d011eb6 and 8694479, on a copy of the routed database (work folder
q51cS), and the detailed route of the nets that the round changed. The
same route with only the trunk slot rows' taps added (``make
top-route-taps``, a6f18a1, work folder q51cP) went to GDS as well.

Repair round
------------

The round ran twice on the same database with the same result: once
extracting the routed database in the round's own session (d011eb6, 8
threads, 15 minutes), and again with the flow of 8694479 (19 minutes,
beside signoff and CI), which read the SPEF that the first run had written
in place of a run of ``route_repair_spef.tcl``. Its steps and figures, on
the extraction of the unrepaired route:

==========================================  ==============================
Step                                        Figures
==========================================  ==============================
Routed timing before the round              setup -63.4 ps (TNS -2,165 ps),
                                            hold -20.7 ps
Trunk slot taps (``slot_taps.tcl``)         12 placed
Leaf clock nets over 40 um split            91 nets, the widest spanning
(``clock_leaves.tcl``)                      190.0 um, 178 new buffers
Input ports that reach logic unbuffered     ``scan_in[16]``, ``scan_in[20]``,
                                            ``scan_mode``: one buffer each
Clock balance                               slices 822.7 to 843.0 ps,
                                            strips 831.8 and 833.7 ps,
                                            column 828.4 ps; 5 delay
                                            buffers at the strips, 25 at
                                            the slices
Slew and capacitance, scan pins' case       62 slew misses, 37 buffers,
lifted                                      20 resized (57 misses and 30
                                            buffers with the case held)
Setup by sizing: before, after              -146.9 ps (283 endpoints),
                                            +0.2 ps (311 resized, 17
                                            clones, 46 pin swaps)
Functional hold: before, after              -67.9 ps (615 endpoints),
                                            +0.5 ps
Scan shift hold: before, after              -38.5 ps (45 endpoints, worst
                                            ``spill_clear_count[6]/SI``
                                            behind ``scan_in[16]``),
                                            +10.0 ps (46 buffers)
Legalization of the changed cells           largest move 4.5 um
Cells new, resized or moved; nets to route  1,187; 2,394
==========================================  ==============================

The split leaf nets and every net that the round made or changed have no
parasitics of their own in the round, and the timer reads them as wire
load models (EST-0027). After the split the north strip's registers read
732.6 ps against 764.3 ps before it, and setup started at -146.9 ps
against -103.0 ps in top-route-27's round without the split; how much of
either comes from the missing parasitics was not measured here. These
figures hold only once the changed nets are routed.

The shift pass reads the shift constraints over the functional ones,
since the timer has no command that clears them. The functional
constraints' exceptions from the scan inputs and to the scan outputs,
which the flow's written SDC merges with the resets' own, are lifted
first. With scan_en held at 1 the timer passes no clock edge through a
clock gate, which left ``spill_clear_count[6]``, the first flop of
``scan_in[16]``'s chain, untimed; the pass therefore leaves scan_en free
and holds each scan flop's own test enable at 1. A dry run on the routed
database with placement parasitics showed that path at -132.3 ps.

Detailed route of the changed nets
----------------------------------

The first route of the 2,394 nets (8 threads) assigned tracks to as many
wires as a full route and counted 1,245,755 violations a tenth of the way
through its first pass, and 1,725,696 at a fifth, 29 minutes in; it was
stopped. With the guides of every routed net cleared, track assignment
took only the changed nets (16,085 vertical wires against 395,003), but
the first pass counted 1,246,518 violations at a tenth, so the violations
lay in the routing that the router read back, and that run was stopped
too. The markers fell on nets that the round had not touched, such as a
scan link inside the slot pipeline.

On the routed slice, with 30 nets' wires destroyed and the same steps
(incremental global route, detailed route at 4 threads), the first pass
counted 0 violations at 10% and 233 at 30%; with an extraction
(``extract_parasitics``) in the same session before the edit, it counted
685,588 at 30%. The round had extracted the routed top in its own
session, so from 8694479 the extraction runs in a session of its own
(``route_repair_spef.tcl``), which writes no database, and the round
reads its SPEF. Why the extraction changes what the router reads back was
not found.

The route of the same 2,394 nets after the round of 8694479 (8 threads,
the machine to itself after its first 17 minutes) read the routing back
as it should. Its pin access took 3.9 minutes and its track assignment
0.4 minutes, and its first pass counted:

=============  ==========  ================  ===============
First pass     Violations  Minutes into it   top-route-27's
                                             full route
=============  ==========  ================  ===============
10%            3,725       15.3              7,261 at 4.7
20%            4,671       17.1              8,703 at 5.8
30%            4,752       31.2              8,840 at 17.3
40%            7,576       32.8              14,658 at 19.1
50%            7,975       33.6              15,030 at 19.8
=============  ==========  ================  ===============

It held about 33 GB throughout, and 51 minutes into the first pass it
stopped with DRT-1231: the test enable pin of
``u_request_buffer.gen_place[16].handle_n[3]`` has no access point. That
pin's net (a scan enable leaf of 25 pins) kept its wires and was not
changed by the round. Of the 33 cells within 2 um of the flop in its row
and the rows beside it, none was resized or moved, and one is new: a hold
buffer (``hold67747``) 2.5 um east of the flop's origin in the row below. So the route of the
repaired top did not finish, and the repaired top has no GDS. Its first
pass went at about 1.7 times the full route's time for the same share of
the die, so the route of the changed nets would take some hours, not
minutes, and a route of every net from the round's guides about as long
as top-route-27's five hours.

The router's track assignment takes up every net that has route guides,
and every net of the database has them from the global route; clearing
the guides of the nets that keep their wires keeps it to the changed
nets, as in the stopped first run (see the next paragraph for its effect on
the first pass and on DRT-1231).

A third route of the same nets, with the guides of every net that kept its
wires cleared (68,827 nets, leaving guides on the 2,342 nets to route;
not committed), counted 4,724 violations at 10% of the first pass (15.6
minutes in), 6,170 at 20%, 6,341 at 30%, 10,421 at 40% and 11,081 at 50%
(36.2 minutes), at about 32 GB, and stopped with the same DRT-1231 on the
same pin soon after. So the route guides of the untouched nets neither
cause that stop nor slow the first pass, which takes about as long with
only the changed nets guided; pin access at the start of each route found
an access point for every pin (no pin without one).

Sign-off of top-route-27's route with the slot taps
---------------------------------------------------

``make top-route-taps`` (a6f18a1) placed the twelve taps on top-route-27's
routed database as the router left it (work folder q51cP); fill, the final
report and the GDS followed in ten minutes. signoff's full run read it
from the main checkout, with the slice's own full run of this session in
its build folder (SIGNOFF PASS, mutants 26 of 30), at -j 8 and with
``--record``, in 70 minutes with the machine to itself (a first run beside
the route above was stopped for memory)::

    SIGNOFF OPEN keta_mrp (not signed off): 25 passed; open: slack, clocks,
      electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Placement (no cell more than 12.42 um from a tap), LVS (wells among its
seven items), levels (the slice's run says PASS) and DRC (0 judged
markers) pass, and record wrote the run's figures to ``runs/signoff.csv``.
The open items are those of top-route-27's route, which the taps do not
touch: setup -63.4 ps at SS (115 endpoints), hold -5.6 ps at TT and -20.7
ps at FF, shift hold -80.8 ps at SS from ``scan_in[16]``, scan output
hold -0.5 ps at FF, clock slew 357.4 ps at TT (95 of 12,762 pins), 326
slew pins at SS (worst the split clock gates' test enables, 891 ps),
``scan_in[16]`` and ``scan_in[20]`` without a port buffer, and the
throughput goal (996.5 against 1000). Power on the workload at TT is
201.1 mW with the eight slices.

