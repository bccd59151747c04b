top-route-33: detailed route of the mended top
==============================================

Top-route-32's global routing database (RTL of 64126e9, flow of 531e169)
through the flow's stock detailed route with its 64-iteration limit, at
twelve threads (``make top-route TOP_CORES=12``). For about 25 minutes of
its first iteration and again for about 17 minutes of its second, CI ran
beside it; otherwise it had the machine to itself.

Detailed routing
----------------

=========  ==========  =========  ===============
Iteration  Violations  Time       top-route-27's
                                  (8 threads)
=========  ==========  =========  ===============
0          32,337      55.7 min   31,322 in 65.4
1          5,288       89.1 min   5,060 in 108.5
2          3,669       52.3 min   3,686 in 77.6
3          126         25.3 min   159 in 41.8
4          21          5.5 min    7 in 7.3
5          19          6.3 min    1 in 3.1
6          8           4.8 min    0 in 4.0
7          8           4.1 min    -
8          0           13.3 min   -
=========  ==========  =========  ===============

The route ended clean after nine iterations in 4 h 16 min (the stage 4 h
22 min), at a peak of 39.2 GB by the router's count and 40.2 GB resident,
and ``check_antennas`` finds no violation. The routed top has 1,681,299 um
of wire (M2 312,059, M3 341,678, M4 421,502, M5 293,139, M6 196,520, M7
116,398 um) and 927,785 vias, against 1,704,395 um and 909,381 vias on
top-route-27. Twelve threads took about 0.8 times top-route-27's eight for
iterations 0 to 3.

Fill, the final report and the GDS followed (``make top-final``, 12
minutes).

Routed timing by signoff
------------------------

signoff's timing and layout checks ran on the routed top from the main
checkout (``--only placement,macros,routing,antenna,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,structure,crossings``,
``-j 4``, its own ``--out``), in 20 minutes. Its verdict, with the
pending rows as they stood then::

    SIGNOFF FAIL keta_mrp (not signed off): 10 passed; failed: clocks;
      open: slack, electrical; not applicable: antenna; not run: ...

Routing, placement, structure, crossings, parasitics, corners, macros,
constrained, exceptions and sdc passed, and
clocks passed every item of its own, clock slew and the port registers'
window among them; it failed only on the pending row that the frozen
route's clock slew had needed, which is removed.

=========================  ============================================
Setup, func SS             -94.8 ps, ``u_tenant_state.at_quota[4]`` to
                           ``u_scheduler.record_kind[1]``; 308 of 28,003
                           endpoints missing by 5,645 ps in all
Hold, func SS, TT, FF      -27.0, -28.7, -27.8 ps, on the scan input of
                           ``u_tenant_state.gen_live[13].count_n[9]``
                           from ``u_regs.u_core.address[5]`` (4, 8 and 21
                           endpoints)
Hold, shift SS, TT, FF     -47.0, -52.1, -47.0 ps, ``scan_in[16]`` to
                           ``u_regs.u_core.address[0]`` (8, 13 and 23
                           endpoints)
Slew                       551 pins over at SS, 42 at TT, 11 at FF; worst
                           ``u_spill_streamer.gen_word[1].data_n[13]`` D
                           (627 ps at SS) and, at FF, the leaf split
                           buffers' inputs (``clkbuf_split_131``, 379 ps)
Capacitance                one pin over at each corner (``_41947_/Y``,
                           25.2 fF against 23.04 fF)
=========================  ============================================

Setup is 75.6 ps worse than at global routing (-19.2 ps), about what the
frozen RTL's route lost (-1.6 to -63.4 ps, top-route-27), and the worst
path is again the grant loop from ``at_quota``. The functional hold misses
are scan inputs behind branches that ``gate_skew.tcl`` moved later. Whether
``scan_in[16]`` has a port buffer on this route was not read. No repair
round after routing has run on this route.

Flat timing
-----------

``make flat-timing`` on the partial run's netlist and parasitics
(``FLAT_WORK=build/flat-33``) finished its func SS session (446 s) before
the machine stopped, and the other three sessions did not run. It agrees
with signoff on setup and hold::

    FAIL  21 unconstrained endpoints (build/flat-33/func_slow/unconstrained.rpt)
    setup: worst slack -94.8 ps, TNS -5461.8 ps
    hold:  worst slack -27.0 ps, TNS -61.1 ps
    clock: mean arrival 748.1 ps at the top's registers, 728.9 ps over all; 54 top and 9023 slice registers on port paths outside +-30 ps
    budgets u_slice3  in max   -635.5  in min     31.7  out max   -386.7  out min     57.4  VIOLATED

Every slice misses its budgets in context, by up to 635.5 ps at its inputs
(``u_slice3``) and 386.7 ps at its outputs, and 9,023 slice registers on
port paths lie outside the 30 ps window around the top's mean arrival.
