top-route-35: the top of rtl-2 from synthesis
=============================================

The RTL of rtl-2 (7769ce6), with the flow of 9684ffc and the slice built for
its sign-off on 889b0d1, from synthesis toward global routing in a new build
folder (``make top-grt TOP_CORES=12``), with ``make top-timing`` and ``make
top-check`` on the placed database beside the tree stage. This is the one
layout of the mends of rtl-1 and rtl-2.

Placement
---------

The repair at placement ended at +0.04 ps in its own view (451 cells
resized, 158 buffers inserted, 13 cloned, 18 removed). The placed report,
with ideal clocks and the wire model measured on the routed top, reads::

    u_strip_merge2.pair_seq[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1195.94 1199.15   -3.21 (VIOLATED)
    tns max -12.08
    SLVT    5115 cells   8.6%
    all    59472 cells
    Design area 177965 um^2 68% utilization.

=================================  ===================  ===================
                                   top-place-26         top-route-35
=================================  ===================  ===================
RTL                                64126e9 (rtl-1)      7769ce6 (rtl-2)
WNS (ps, SS, ideal clocks)         -9.3                 -3.2
Cells                              59,339               59,472
SLVT share                         9.4%                 8.6%
Floorplan and scan check           pass                 pass
=================================  ===================  ===================

The floorplan and scan check passes, with 21 chains holding all 12,792
scan flops, three fewer than on 64126e9. Hold at placement has ideal clocks and is not judged.

Clock tree
----------

The tree stage took 26 minutes at twelve threads. It opened all four trunk
slots, split 91 leaf nets (the widest spanning 185.5 um) with 190 new
buffers, and balanced the trunk on the routed slice's insertion of
306.9 ps with 5 delay buffers ahead of the column tree, 19 at the strips
and 42 at the slices. Its own repair's figures, on the tree's wire model:

=================================  ===================  ===================
                                   top-route-31         top-route-35
=================================  ===================  ===================
Setup before the repair            -186.5 ps, 1,255     -188.0 ps, 1,145
                                   endpoints            endpoints
Setup after the repair             -66.0 ps, TNS        -102.5 ps, TNS
                                   -8,676 ps, 383       -17,994 ps, 628
                                   endpoints            endpoints
Worst after the repair             ``u_strip_merge3.    ``u_move_control.
                                   pair_seq[39]``       state[14][0]``
Hold after its repair              +10.0 ps (2,639      +10.0 ps (2,838
                                   buffers)             buffers)
=================================  ===================  ===================

Both repairs start from about the same miss and stop where sizing makes no
more progress. Why this one stops 36 ps further out, on a move state flop
behind the grant loop, was not read from its paths.

Global routing
--------------

The stage took 59 minutes at twelve threads and ended with no overflow
(1,881,476 um of wire, 828,843 vias). Before its sizing it moved 127
clock gates' branches and 167 registers later (``gate_skew.tcl``, 733
delay buffers), which left 73 endpoints against 713 without moves on
top-route-32's tree. Its own repairs and the stage's report on the router's
parasitics (``5_1_grt_timing.rpt``):

=====================================  ==================  ==================
                                       top-route-32        top-route-35
=====================================  ==================  ==================
Sizing: before, after                  -121.7, -1.3 ps     -108.2, -37.4 ps
                                                           (2 endpoints)
Hold repair: before, after             -104.0, -21.2 ps    -95.1, -13.3 ps
                                       (43 min)            (28 min)
Cells moved off the slice array        319                 245
Setup WNS, TNS at SS (stage end)       -19.2, -30.9 ps     -38.4, -504.5 ps
Worst setup path                       ``u_slice1`` into   ``u_regs.u_core.
                                       strip merge 0       gen_ring_bank[29].
                                                           empty`` to
                                                           ``u_move_control.
                                                           move_open``
Hold WNS, TNS (stage end)              -21.7, -123.4 ps    -29.2, -2,458.6 ps
Worst hold path                        scan inputs         ``u_slice4`` into
                                                           strip merge 2
Overflow                               0                   0
=====================================  ==================  ==================

The worst setup path is the end of the grant loop: a ring's empty flag in
the register block, the scheduler's grant, the move control's next states
and the 16-way OR into ``move_open``, 25 cells, nearly all SLVT. Sizing
stalled on it and on one other endpoint. The hold TNS grew from -62.7 ps
after the hold repair to -2,458.6 ps after the cells were moved off the
slice array and legalized (3,058 um of displacement in all). The report
also lists slew misses of up to 586 ps at SS, led by the spill streamer's
word registers, as on top-route-33. Timing is not near enough to start the
detailed route, so this run stops at global routing.

Detailed route
--------------

The global route above went on to the detailed route with the flow of
971a77c, unchanged for this stage (``make top-route TOP_CORES=12``, then
``make top-final TOP_CORES=12``), with nothing else on the machine but the
slice's sign-off run below and two short trials of the repair round's
scripts on top-route-34's databases. The router was clean after its 7th
iteration, in 3 h 52 min at twelve threads with a peak of 39.1 GB, and
found no antenna violation:

==========  ===========  ========  ==============
Iteration   Violations   Minutes   top-route-33
==========  ===========  ========  ==============
0           32,539       51.7      32,337
1           5,198        71.3      5,288
2           3,924        47.8      3,669
3           207          30.2      126
4           10           7.6       21
5 to 7      9, 9, 0      18.9      19 to 0 by 8
==========  ===========  ========  ==============

It left 1,708,600 um of wire (M2 316,653, M3 342,279, M4 431,991, M5
294,381, M6 206,473, M7 116,820) and 951,382 vias. Fill, the final report
and the GDS took twelve minutes. The routed top, without its power grid
(``make top-picture TOP_PICTURE_STAGE=6_final``, scaled to 1,200 pixels),
is ``doc/images/keta_mrp_routed.png``.

The slice's sign-off with the bench of rtl-2
--------------------------------------------

The top's levels check needs the slice's own run on the same RTL, and the
slice's run on 889b0d1 had read the RTL before rtl-2. signoff's full run of
the slice (``signoff run signoff/mrp_slice.toml -j 3 --record``, from the
main checkout at 3d3f770 and its slice build of 889b0d1, beside the route)
took 57 minutes and gives SIGNOFF PASS: 27 checks passed, mutants 26 of 30
and 18 of 20 with the survivors of its run on 889b0d1, setup +71.9 ps and
hold +6.5 ps, power 23.3 mW. Its figures in ``runs/signoff.csv`` are
unchanged. Its bench note: the runs took 55 s in all, beside the route.

Sign-off of the route
---------------------

signoff's full run on the route's GDS (``signoff run signoff/keta_mrp.toml
-j 10 --record``, from the main checkout at 971a77c with the pending rows
of this run's commit and the slice's run above) took 57 minutes
beside the repair round below and gives::

    SIGNOFF FAIL keta_mrp (not signed off): 25 passed; failed: clocks; open:
      slack, electrical, goals; not applicable: frozen, antenna, rebuilt,
      faults, record

Before any repair after routing, its timing checks read:

=========================  ============================================
Setup, func SS             -102.9 ps, ``u_tenant_state.at_quota[14]`` to
                           ``u_move_control.move_open``; 180 of 28,007
                           endpoints missing by 3,002 ps in all
Hold, func SS, TT, FF      met at SS; -9.2 ps at TT (a scan input in the
                           tenant state, 12 endpoints); -37.6 ps at FF,
                           ``u_slice4/rpt_seq[22]`` to
                           ``u_strip_merge2.pair_seq[22]`` (191 endpoints)
Hold, shift SS, TT, FF     -75.2, -72.8, -70.6 ps, ``scan_in[16]`` to
                           ``u_regs.u_core.address[0]`` (2, 14 and 193
                           endpoints)
Slew                       575 pins over at SS, 60 at TT, 20 at FF; worst
                           ``u_spill_streamer.gen_word[1].data_n[64]`` D
                           (623 ps at SS) and, at FF, the leaf split
                           buffers' inputs (``clkbuf_split_178``, 367 ps)
Capacitance                one pin over at each corner (``_58386_/Y``,
                           24.6 fF at SS against 23.04 fF)
Clock slew                 145.4 ps at TT on three strip merge registers
                           (``u_strip_merge3.held_index[9]``), against 60
=========================  ============================================

Setup is 64.5 ps worse than at global routing (-38.4 ps), as on the route
of 64126e9 (75.6 ps, top-route-33). The clock slew check, which passed on
that route, fails here on one net: the split leaf buffer
``clkbuf_split_156`` stands at x = 260.7 um, about 200 um west of the
three registers of its group (x = 461 to 472 um), and the slew repair
before routing put two buffers on its net, the last of them
(``wire63219``) 94.5 um from the registers. Why the split leaf buffer
stands so far from its group was not found. The clocks check was not on
the pending list, so the run's verdict is FAIL; it is listed now.
Placement (no cell more than 12.42 um from a tap), LVS by tracing,
levels (the slice's run says PASS), routing, DRC (0 judged markers on its
sample of 533 of the die's 2,665 windows; 321,755 markers of 19 rules
that stock blocks break too were not judged), equiv, gate simulation,
rtl, crossings, macros, mutants (29 of 30, survivor 23 as before), power
(202.5 mW on the workload at TT, with the eight slices) and IR (1.79% on
VSS, 1.36% on VDD) pass, and record wrote the run's figures to
``runs/signoff.csv``. The bench runs took 53 s in all, beside the round.

Repair round after routing
--------------------------

``make top-route-repair-grt TOP_CORES=4`` at 971a77c, beside the sign-off
run, extracted the route in a session of its own and ran the round on it,
in 20 minutes. It placed no slot tap (the floorplan has them), split no
leaf net (the tree stage had split them), gave ``scan_in[16]``,
``scan_in[20]`` and ``scan_mode`` port buffers, and balanced the trunk
again: the slices' registers went from 714.8 to 784.7 ps to 819.6 to
843.5 ps, against the column's 827.9 ps, with 30 delay buffers. On the
extraction, slew repair fixed 112 slew and one capacitance miss (70
buffers, 50 cells resized), sizing took setup from -102.9 ps to +0.1 ps
(194 cells resized, 8 cloned), and hold repair took hold from -37.6 ps to
+10.0 ps (200 buffers) and shift hold from -57.0 ps to +10.0 ps (9
buffers). It moved 109 of its cells off the slice array, and left 766 cells
new or resized and 1,747 nets to route again, each with a guide.

The round then gained the step that gives a clock net whose driver stands
far outside its loads a buffer at their centre (route_repair.tcl, from the
clock slew above), and ran again, extraction included, in 21 minutes:
the step found the one net (94.7 um from its loads) and put
``clkbuf_near_069036`` among them, the repairs gave the same figures,
and no clock net's driver stands more than 20 um outside its loads' box
in the round's database. That database, ``5_2_route_repair_grt.odb``,
waits in the build folder for ``make top-route-repair-drt
TOP_UNWIRE_ALL=1``, which routes every net again from its guides and has
not run.

Flat timing
-----------

``make flat-timing-func_slow flat-timing-func_fast flat-timing-shift_slow
flat-timing-shift_fast FLAT_WORK=build/flat-35`` (``make -j4``, two
threads a session) read the netlists and parasitics of the two sign-off
runs above; each session took about ten minutes, and all four ran:

==============  =========  =========  =====================================
Session         Setup      Hold       Slice registers on port paths
                                      outside 30 ps of the top's mean
==============  =========  =========  =====================================
func SS         -102.9     +2.1       9,649 (mean 754.1 ps at the top)
func FF         +223.8     -31.6      14,024
shift SS        +954.0     -104.7     9,668
shift FF        +1,106.1   -97.9      14,051
==============  =========  =========  =====================================

Every slice misses its budgets in context at SS in func, inputs by up to
639.4 ps (``u_slice7``) and outputs by up to 351.0 ps (``u_slice3``). The
worst hold paths run from the slices' report outputs into the strip merges
(``u_slice4/rpt_seq[22]`` to ``u_strip_merge2.pair_seq[22]`` at FF,
``u_slice7/rpt_index[9]`` to ``u_strip_merge3.pair_index[9]`` in shift at
SS). 21 endpoints are unconstrained in func (the chains' first scan
inputs) and 23 in shift (the reset flops). Func setup at SS agrees with
signoff's. Hold differs from signoff's, which times the slices by their
views: -31.6 ps in func at FF against signoff's -37.6 ps, and -104.7 ps in
shift at SS against -75.2 ps.

Scan shift
----------

``make scan-sim-top`` on the routed database, beside the runs above,
traced 21 chains holding 70,720 scan flops (the slices' chains inside the
top's), built the gate-level bench in Verilator (about an hour at three
threads) and shifted every chain at 10 ns: 158,789 port checks and 70,720
tap checks, no error, ``scan shift passed``.
