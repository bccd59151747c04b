top-route-11: top-route-9's global route, detailed routing to the end
=====================================================================

top-route-9 ran one detailed pass only, because a second pass of
top-route-8 had been on course for two hours. This run took top-route-9's
global routing (``5_1_grt.odb`` of c027876's flow, RTL of 4f561a5) through
the flow's stock detailed route with its 64-iteration limit, at eight
threads. It shows whether the column routes clean as placed, and whether
the routed timing of top-route-9 came from detours left by the one pass.

A first attempt continued from top-route-9's one-pass database instead.
It stopped at once on six pins without access points (DRT-1231), and with
those nets' wires removed, its first iteration ran at half the speed of a
fresh one, so it was stopped after 27 minutes.

Detailed routing
----------------

The route ended clean after six iterations in 3 h 52 min, at a peak of
39.8 GB. The first iteration gave exactly top-route-9's count, as the
router repeats at a fixed thread count::

    [INFO DRT-0199]   Number of violations = 30341.
    [INFO DRT-0199]   Number of violations = 4536.
    [INFO DRT-0199]   Number of violations = 3241.
    [INFO DRT-0199]   Number of violations = 124.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.

=========  ==========  =========  ========
Iteration  Violations  Time       Memory
=========  ==========  =========  ========
0          30,341      49.6 min   36.3 GB
1          4,536       85.8 min   39.8 GB
2          3,241       53.9 min   39.8 GB
3          124         29.0 min   39.8 GB
4          22          10.8 min   39.8 GB
5          0           3.1 min    39.8 GB
=========  ==========  =========  ========

The routed top has 1,668,822 um of wire (M2 300,616, M3 336,997, M4
425,360, M5 282,740, M6 214,931, M7 108,177 um) and 873,764 vias, and
``check_antennas`` finds no violation. So the west column routes as
placed, and spreading it is no longer needed for routing.

Routed timing
-------------

``make top-report TOP_STAGE=5_2_route`` on the routed database, with its
own extraction, a corner a session:

==================================  =================  =================
Figure                              top-route-9        top-route-11
                                    (one pass)         (clean route)
==================================  =================  =================
Setup WNS / TNS at SS               -543.8 / -209,401  -546.2 / -213,028
Setup WNS at FF                     n/m                +25.9
Hold WNS at SS, FF                  -134.4, -163.0     -135.0, -163.7
Clock arrival at the top's sinks    543.9 to 1,200.8   545.8 to 1,199.8
Port registers outside +-30 ps      9 of 716           9 of 716
Pins over the slew limit at SS      2,314              2,249
==================================  =================  =================

The clean route changed almost nothing, so top-route-9's misses come from
the wires as routed, not from the detours of one pass. The worst paths::

    -546.2  u_tenant_state.at_quota[13] -> u_scheduler.ring_select_n[27]
    -293.5  u_slot_pipeline.launch_n[127] -> u_slice7/slot_ring[2]
    -235.6  u_slice1 -> scan_out[2]

The grant path launches 120 ps late (1,009 against 889 ps at the
capture) and loses 452 ps in one INVx1 that drives 32.8 fF. The slot
launch reaches slice 7 through a strip buffer (BUFx8) that drives 116.7 fF
along the south strip, with 571 ps of wire and 1,711 ps of slew at the
slice pin. The worst slews, up to 2,344 ps, are on nets from one strip to
the other straight across the slice array on M7 (``wire52260/A``, from
(447, 38) to (447, 368) um), where there are no rows for a repeater.

Repair round
------------

``make top-route-repair`` started on this database after the report. Its
clock balance moved the slices from 887 to 970 ps onto 1,018 to 1,041 ps
against the column's 1,019 ps, with 29 delay buffers at the slices and 2
at the strips. Its setup repair began on 2,107 failing endpoints and, by
resizing alone (every buffering attempt gave RSZ-0075, since the resizer
read its new nets as wire load models), reached -149.3 ps after 315
rounds, held there by the slice scan output ``scan_out[2]``. It was still
running at the end of the session that started it.

In the next session the round gained ``repair_design`` before setup
repair. On the same database it found 536 slew and 10 capacitance
violations and mended them with 524 buffers and 97 resized cells in 16 s,
which took the worst path from -546.2 to -392.1 ps before any setup
repair. Setup repair then again held at -149.3 ps on ``scan_out[2]`` and
had not ended after 390 rounds (TNS -62,800 ps), with neither
``-max_iterations 300`` nor ``-repair_tns 10`` ending it, so it was
stopped. With placement estimates under the extracted parasitics, so that
the resizer could buffer, its first buffer stopped the incremental global
router (GRT-0703) in two tries. No repaired database was routed.

Sign-off of the clean route
---------------------------

Fill, the final report and the GDS ran on this database as the router
left it, and signoff's full run read it with the flow of e0aead4::

    SIGNOFF FAIL keta_mrp (not signed off): 23 passed; failed: routing, drc, lvs;
      open: slack, clocks, electrical, goals

Routing, DRC and LVS failed only because their pending rows, written for
top-route-9's one pass, no longer matched a failure, and the rows were
taken out:

==================  ==================================  ==================
Check               top-route-9 (one pass)              top-route-11
==================  ==================================  ==================
routing             30,341 router violations            0 violations, 0 of
                                                        62,664 nets open,
                                                        0 shorts
drc                 M4 bends and spacing in the column  0 judged markers
lvs (traced)        1,337 shorts                        0 shorts, 0 opens
setup at SS         -543.8 ps                           -546.2 ps
hold at SS, FF      -134.4, -163.0 ps                   -135.0, -163.7 ps
slew, SS            2,314 pins over                     2,249 pins over
clock slew, TT      196.9 ps                            196.8 ps
==================  ==================================  ==================

signoff's DRC ran its 258 rules on a sample of 533 of the die's 2,665
windows, and 315,825 markers lie in 19 rules that stock blocks break too,
which it does not judge. LVS on this kit traces metal and vias to the
cells' pins, without device extraction, and the slices are traced to their
pins only. IR drop (1.79%) and power (200.6 mW at TT) are as on
top-route-9.

Flat timing
-----------

``make flat-timing`` on signoff's netlist and parasitics of that run, with
the signed-off slice's (a0b6271)::

    func SS    setup -546.2 ps, hold -135.0 ps
    func FF    setup -117.2 ps, hold -163.7 ps
    shift SS   hold -183.8 ps
    clock: mean arrival 958.5 ps at the top's registers; 18168 slice registers
           on port paths outside +-30 ps
    budgets u_slice7  in max -775.0  out max -458.3

These are within 10 ps of top-route-9's figures, as the clean route left
the wires where the one pass had them.

Not run
-------

The repaired database of the
repair round was not routed, so its figures rest on extracted parasitics
of the unrepaired route with sizing and buffers placed but not wired.
