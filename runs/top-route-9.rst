top-route-9: the current RTL through the tree and one detailed pass
====================================================================

This run took the RTL of 4f561a5 (unchanged since; the checkout was
876c5fe plus the flow changes below, merged as c027876) from synthesis to
GDS on the routed slice's views. Placement, the tree with setup and hold
repair, and global routing ran at four to six threads, and detailed
routing ran one pass at eight. It is the first routed top of the RTL that
signoff's rtl check passes on at synthesis.

Placement
---------

The first placement at density 0.50 read -415.1 ps. Worst paths by unit
pair, from an extra STA session on the placed database::

    -415.1  u_final_merge.seq_n[5][5] -> u_final_merge.result_handle[15]
    -133.5  u_slice7/room_move[22]    -> u_move_control.read_pending[23]
    -105.4  u_request_port.port_data  -> u_request_buffer.queue_count
     -84.7  u_tenant_state.next_full  -> u_tenant_state.next_full

Slice 7's room report reached the move control through a chain of wire
buffers that stopped at (274, 37) um in the south strip, and the next one
stood at (101, 215) um in the column, 350 um of unbuffered wire with a
slew of 840 ps. Repair had put those buffers on the Steiner tree over the
slice array, where there are no rows, and the legalizer had moved them
into the strip and the column. The hook that already splits nets to both
slice rows now also gives each slice output into the column a buffer at
the corner of the column and the driver's strip (512 nets). The path then
read -3.2 ps.

The final merge path runs three times over the height of the column. The
pair flops of each strip sit next to that strip, along the column's east
edge, so the compare, the handle select and the result flops are up to
300 um apart. A fence for the final merge at the column's edge, centred on
the middle seam (40 by 140 um, with the unnamed logic in front of its
flops), was tried and dropped: it pushed the grant loop west and the
placement read -632.6 ps, with the final merge itself still at -402.7 ps
behind a flop driving 18 loads. The rest of the worst paths were weak
drivers that the repair after the tree resizes.

A placement at 0.70 with the corner buffers read -234.5 ps, with slice 3's
reports into strip 1 at -154.4 ps, and its tree reached -124.9 ps in setup
repair where the 0.50 one reached -59.4 ps, so it was stopped.

==================================  ===============  ===============
Figure                              top-route-8      top-route-9
==================================  ===============  ===============
Placed WNS / TNS at SS              -450.3 / -121,348  -418.8 / -12,792
Densest 10 um column bin, placed    65%              55%
Densest bin after the tree          77%              65%
Most signal pins in a bin           1,681            1,989
==================================  ===============  ===============

Clock tree
----------

Setup repair after the tree now converged, since the corner buffers took
away the slice report path on which it had stalled in top-route-8. The
tree stage took 79 minutes, most of it setup repair working through 1,114
failing endpoints at about 2 s an iteration, and hold repair then added
3,457 buffers. A second copy of the stage, started with repair limited to
the worst 20% of endpoints as a fallback, was stopped once this one had
finished. signoff's equiv check passes on the
tree's database.

=====================================  ===============  ===============
Figure after the tree                  top-route-8      top-route-9
=====================================  ===============  ===============
Setup repair                           no               yes
Setup WNS / TNS at SS                  -498.2 / -249,180  -19.3 / -79.8
Hold WNS at SS, FF                     +9.1, +5.7       +4.7, +7.3
Cells, utilization                     62,139, 68.1%    60,811, 68.0%
SLVT share                                              9.4%
=====================================  ===============  ===============

The worst setup path after the tree is the result port's skid gate
enable from ``rsp_ready``. 67 of the 716 registers on port paths lie
outside the 30 ps window around the top's mean clock arrival (929.9 ps),
most of them request port flops 30 to 45 ps late.

Global routing
--------------

top-route-8's guides put 94% of the column's M2 and 82% of its M3 on nets
shorter than 40 um, which peaked at 67% of the M3 tracks in the column's
densest 10 um, so most markers came from local wiring over the densest
cells rather than from the long buses. The column now keeps a further 25%
of M2 and 35% of M3 free in global routing. On top-route-8's tree that
moved 125,000 um of M3 demand and 41,000 um of M2 demand to M4 and M5 and
needed extra iterations, but ended without overflow for 4.4% more wire.

=====  =====================  =====================
Layer  top-route-8 demand     top-route-9 demand
=====  =====================  =====================
M2     560,778 (26.7%)        535,437 (28.8%)
M3     714,695 (22.9%)        568,095 (21.6%)
M4     654,753 (25.2%)        742,298 (28.5%)
M5     447,739 (18.0%)        514,213 (20.6%)
all    1,808,230 um           1,848,825 um
=====  =====================  =====================

Detailed routing
----------------

A run with four passes was stopped at half of the first, because the
second pass of top-route-8 was on course for about two hours. The single
pass then took 51 minutes on eight threads at a peak of 35.7 GB:

==============================  ===========  ===========
Figure                          top-route-8  top-route-9
==============================  ===========  ===========
Violations after the first pass 35,034       30,341
Markers in the report           32,288       29,759
Markers in the column           25,400       24,476
Markers on M2, M3, M4           16,287,      14,478,
                                7,654,       4,921,
                                3,789        4,928
==============================  ===========  ===========

The reserve took a third of the M3 markers away, and some moved up to M4.
Most of what is left are M2 end-of-line keep-outs (7,904) and M2 shorts
over the column's cells between x = 30 and 100 um, where the column's pin
access is. The west 30 um of the column stays empty, as the placement
table shows, so the next step is to spread the column's cells over its
whole width rather than to reserve more metal.

Routed timing, one unrepaired pass, from ``make top-report`` on the final
database with its own extraction:

=====================================  ===============  ===============
Figure                                 top-route-8      top-route-9
=====================================  ===============  ===============
Setup WNS / TNS at SS                  -1,541.7 /       -543.8 /
                                       -623,222         -209,401
Hold WNS at SS, FF                     -23.6, -54.0     -134.4, -163.0
Clock arrival at the top's sinks       n/m              543.9 to 1,200.8
                                                        (mean 957.5)
=====================================  ===============  ===============

The worst setup paths are the grant loop, from the tenant state's quota
flags into the scheduler (-543.8 ps), and the slot launch to slices 6 and
7 (-302.8 ps), both on wires that the one pass left detoured. Hold fails
on the request port's input flops. The port budgets take the clock at
898.5 ps, while the routed tree clocks those flops at 1,014 to 1,026 ps
and its mean over the top's registers is 957.5 ps, 27.6 ps later than
after the tree. Nine of the 716 registers on port paths lie outside the
30 ps window of the routed mean.

Sign-off
--------

signoff's full run on the routed top (``signoff run signoff/keta_mrp.toml
--record``, from c027876 with the build of this run, 44 minutes) ended in
SIGNOFF FAIL with 18 checks passed, among them equiv, gatesim, power, ir,
size, structure, placement, corners and parasitics. Power is 200.6 mW at
TT, and the IR drop is 1.36% on VDD and 1.79% on VSS. Five checks failed
outside the pending list, and each was resolved in the checkout:

===========  ==============================================================
Check        Cause and action
===========  ==============================================================
rtl          passes now, so its pending row was removed
macros       passes on the routed slice's views, row removed
levels       passes now that the slice's sign-off passes, row removed
record       the top's row is now in ``runs/signoff.csv``, row removed
crossings    the APB answer crossing still named ``read_data_hold``, which
             became an assignment when its twin flops were merged; named
             by its flop ``read_data_flop``, the check passes (run alone,
             69 s)
===========  ==============================================================

The open checks are routing, drc, lvs (1,337 shorts), slack, clocks
(196.9 ps of clock slew at TT on strip merge 1), electrical (2,314 pins
over the slew limit at SS, worst 2.3 ns on detoured wires) and goals
(throughput), all of one unrepaired pass but the last. They stand in
``signoff/pending`` with these figures.

Flat timing
-----------

``make flat-timing`` on signoff's netlists and parasitics of this run and
of the slice's sign-off on 5657ddc, four sessions of about 6 minutes on
four threads:

=============  =========  =========  ==================  ===============
Session        Setup WNS  Hold WNS   Slice registers     Budget checks
                                     outside +-30 ps     failed
=============  =========  =========  ==================  ===============
func SS        -543.8     -134.4     18,168              23
func FF        -126.4     -162.9     13,853              26
shift SS       +913.5     -187.5     18,200              14
shift FF       +1,089.0   -162.9     13,878              17
=============  =========  =========  ==================  ===============

The routed trunk clocks the slices' registers 37 to 118 ps ahead of the
top's mean at SS (slices 2 and 3 worst), where top-route-7's were 4.5 to
44.4 ps ahead. The trunk's delay buffers were sized on placement
parasitics, and the routed top's own tree came out 27.6 ps later than its
estimate. Slice input budgets miss by up to 776 ps (u_slice7) and output
budgets by up to 460 ps, both on the wires that the one pass detoured.
21 ``scan_in`` endpoints are unconstrained in func and 22 in shift, as
before.

Padding trial
-------------

After landing, one more placement of the same netlist ran with two sites of
padding a side in global placement instead of one, to see whether it
spreads the column west. It does not. The densest 10 um bin went from 55%
to 56%, the bins between x = 40 and 90 um lost a few points of mean use,
and the west 30 um stayed below 8% in every bin. Placed WNS fell to
-598.9 ps (TNS -97,102 ps), with strip merge 1's own pair logic and the
tenant state's next_full flags worst. The configuration keeps one site.
The cells cluster by connection at the column's east edge, and padding
does not move them into the empty west part. A narrower column, or logic
placed there on purpose, is the next thing to judge at placement.

Hand-off views and scan shift
-----------------------------

In a later session ``make handoff`` collected this run's views with those
of the routed slice (14 files, the slice's SPEF among them). The kit has
one set of extraction rules, so the top's SS and FF SPEF differ only in
their header. ``make scan-sim-top`` on this run's routed database, with
the routed slice's netlist in each instance, shifted all 21 chains at
10 ns in shift mode::

    SCAN chains 21, longest 3621, cycles 10928
    SCAN port checks 158827, tap checks 70682, errors 0
    SCAN PASS

Not run
-------

No second detailed pass, ECO or repair after routing ran on this database,
so the routed timing and electrical figures are those of one unrepaired
pass. top-route-11 took this run's global route through the full detailed
route, which ends clean with nearly the same timing.
