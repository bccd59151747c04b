top-route-32: the mended top's global route, with clock gates and registers moved later
=========================================================================================

Top-route-31's tree database (``4_cts.odb`` of top-place-26, RTL of
64126e9) through global routing, first with the flow of c9cf926 and then
with the clock gate and register moves of ``gate_skew.tcl``, which the
commit that adds this record brings in. Both at eight threads
(``make top-grt TOP_CORES=8``), with the machine otherwise running only the
scripts below.

Global route without the moves
------------------------------

The stage's setup repair by sizing on the router's parasitics started at
-163.4 ps with 713 endpoints missing by 31,840 ps in all, led by clock gate
enables and the live counts of the tenant state. After 2,030 iterations
and about 70 minutes it stood at -64.5 ps on
``u_tenant_state.gen_live[10].u_live_gate.u_icg/ENA``, 102 endpoints
missing by 2,212 ps, and had not moved its worst path for 1,900
iterations; the run was stopped there, and wrote no database.

What the paths show
-------------------

Scripts run outside the flow on the tree database, with a global route of
their own (the stage's hook, without its slew repair), read setup -146.0
ps, TNS -21,676.5 ps and hold -67.3 ps (TNS -7,045.5 ps) at SS on the
router's parasitics. The worst paths run from ``u_tenant_state.at_quota``
through the spill decision and the grant into the context table's ring
gates and the live counts, about 30 cells deep. On the tree's placement
parasitics the launching register and the gated register of the worst live
count path (``at_quota[4]`` to ``gen_live[13].count_n[10]``) arrive at
799.4 and 803.3 ps at the late derate, and the derates on the clock paths
that they do not share, below the trunk, cost the path about 30 ps after
the reconvergence credit of 46.8 ps; skew does not make these paths miss.

Of the 943 clock gates, 130 had their enable or a gated register's input
missing setup, and for 126 of them every path that their registers launch
had at least the miss to spare, most of them 200 ps or more: the ring
gates' registers, for example, missed by 77 ps on their inputs and 146 ps
on the enable while their own paths had 641 to 699 ps of slack. Moving
such a gate's clock pin later moves its whole branch: the enable and the
inputs gain, the launched paths lose.

``gate_skew.tcl`` does this at global routing, before the setup repair:
each clock gate whose enable or gated inputs miss gets BUFx2 delay
buffers at its clock pin until it has moved by the miss and 20 ps, but by
no more than keeps 60 ps on every path that its branch launches, and at
most 150 ps (``TOP_GATE_SKEW_MAX``, ``_GAIN``, ``_KEEP``). Registers whose
inputs still miss then get the same, one at a time. Gates and registers on
the budgeted port paths are left alone, since port registers keep within
30 ps of the top's mean. On the tree database, with the router's
parasitics as above, the gates' moves alone took the TNS from -21,676.5
ps to -4,097.6 ps (125 gates, 340 buffers); the worst path, -131.8 ps,
moved to ``u_scheduler.next_pending[3]``, a register outside the gates'
branches, and hold went to -102.7 ps (TNS -8,988.1 ps). With the register
step as well, on the tree stage's own placement parasitics, setup went
from -66.0 ps (TNS -8,881.8 ps) to -54.4 ps (TNS -766.5 ps) with 73 gates
and 175 registers moved (467 buffers), and hold from +9.1 ps to -38.5 ps.

Global route with the moves
---------------------------

The stage again, from the same tree database:

=============================================  ================  ================
                                               without the       with the moves
                                               moves (stopped)
=============================================  ================  ================
Clock gates, registers moved                   -                 156, 188 (449
                                                                 and 419 buffers)
Setup before the sizing: WNS, endpoints, TNS   -163.4, 713,      -121.7, 68,
                                               -31,840           -1,558
Setup after the sizing: WNS, endpoints, TNS    -64.5, 102,       -1.3, 1, -1.3
                                               -2,212 (stopped)
Sizing's time                                  70 min, stopped   5 min
=============================================  ================  ================

The one endpoint left is ``u_context_table.free_any``. Hold repair then
started at -104.0 ps with 1,212 endpoints missing by 9,580 ps, most of them
scan inputs and inputs of the moved branches. It spent about 1,200 of its
1,400 iterations on ``u_request_buffer.gen_queue[8].gen_entry[1].place_bits[4]``'s
scan input at -63.6 ps, while the TNS fell, and ended at -21.2 ps (TNS
-92.2 ps) after 43 minutes; the database holds 2,106 more hold buffers
than the tree's (4,745 against 2,639). The step that moves cells off the
slice array then moved 319 cells. The stage took 77 minutes and wrote
``5_1_grt.odb``, whose own report on the router's parasitics
(``5_1_grt_timing.rpt``) reads:

=====================================  ==================================
Setup WNS, TNS at SS                   -19.2 ps, -30.9 ps
Worst setup paths                      ``u_slice1`` into strip merge 0
                                       (``pair_index[14]``, -19.2 ps),
                                       ``at_quota[4]`` to ``free_any``
                                       (-10.1 ps)
Hold WNS, TNS                          -21.7 ps, -123.4 ps
Worst hold paths                       scan inputs in the request buffer
                                       (``place_bits[4]``, -21.7 ps) and
                                       the tenant state (-17.0 ps)
Overflow                               0 on M2 to M7
Cells, with fill and taps              78,946 (75,919 after the tree),
                                       868 of them ``clkskew`` buffers
=====================================  ==================================

The worst paths at the end are those that the legalization after the hold
repair moved (setup was -1.3 ps before it). This is the first global route
of the mended RTL within 22 ps of both targets, against -1.6 ps and -40.1
ps for the frozen RTL's top-route-26, and its detailed route (top-route-33)
started from it at twelve threads.

Figures on the tree database outside the flow were read with placement or
router parasitics as stated, by OpenROAD scripts that are not committed;
the stage's figures are its own log lines and report.
