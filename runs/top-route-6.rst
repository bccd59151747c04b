top-route-6: the top routed to GDS in one detailed pass
=======================================================

The run takes the placement of top-place-17 (RTL and flow of commit
c212fa9, placed on 6 threads with the placed slice's views) through the
clock tree, global and detailed routing and the final stage, with the flow
of commit 95d1221 and the routed slice's views of slice-route-6. The clock
tree and global routing ran on 8 threads, with ``TOP_SETUP_REPAIR=0`` and
``SKIP_INCREMENTAL_REPAIR=1`` as in top-route-5, so no setup repair was
done after placement. The aim was a complete first pass, however dirty,
so that the GDS, sign-off, flat timing and hand-off views exist.

Clock tree
----------

The trunk was balanced on the routed slice's insertion delay of 306.9 ps
with 47 delay buffers. Hold repair added 1,701 buffers::

    Clock after the trunk  column  734.9  ...  u_slice0  762.4 ... u_slice7  615.4 ps
    Clock balanced         column  771.5  ...  u_slice0  785.0 ... u_slice7  767.7 ps

From ``make top-report TOP_STAGE=4_cts``, one corner a session:

=================================  ==============  ==============
Figure                             top-route-5     top-route-6
=================================  ==============  ==============
Setup WNS at SS                    -1,360 ps       -658 ps
Setup TNS at SS                    -1,450,367 ps   -239,423 ps
Setup WNS at FF                    -334 ps         met (+58 ps)
Hold WNS at SS, FF                 +10, +10 ps     +10.3, +9.8 ps
Hold buffers                       1,377           1,701
Cells, utilization                 70,169, 68.2%   69,904, 68.3%
Top's mean clock arrival at SS     719 ps          735 ps
=================================  ==============  ==============

The SLVT share is 8.7%. The clock report finds 37 port registers outside
the window of 30 ps round the top's mean. Eight are the slices' clock
pins, read without the slice's own insertion delay (292 to 326 ps early),
and 29 are flops of the request port and the reset synchronizers, 31 to
36 ps late. The spill streamer's word flops, 52 to 55 ps early in
top-route-5, are inside the window now.

Setup repair trial
------------------

A setup repair pass (``repair_timing -setup`` with the flow's settings) on
a copy of the clock tree database took 28 minutes and gave::

    [INFO RSZ-0051] Resized 2091 instances: 214 up, 0 up match, 0 down, 1877 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    WNS -660.6 ps to -229.1 ps, TNS -270,191 ps to -77,665 ps,
    failing endpoints 1,996 to 1,361

After it the worst unit pairs are the slice boundary (strip merge 3 into
``u_slice7``, -229 ps, and slice reports into the strip merges, -187 ps),
the spill streamer into the request buffer (-202 ps) and the final merge's
paths (-164 ps into strip merge 3, -120 ps within). The final merge, which
set WNS at placement, is no longer the worst. The copy was not routed. The
next route should repair setup after the tree.

Global routing
--------------

The flat margin of 0.25 was raised to 0.6 on M2 and 0.45 on M3 to keep pin
access free, where top-route-5's first pass had most of its violations.
The router still had overflow after 30 extra passes, began to drop the
clock nets' spacing rule, and was stopped. With 0.4 on M2 and 0.3 on M3 it
ended without overflow after 12 extra passes, in 6.6 minutes::

    M2             2135096        650561           30.47%             0 /  0 /  0
    M3             3164214        803899           25.41%             0 /  0 /  0
    Total         13680065       2935081           21.46%             0 /  0 /  0

Detailed routing
----------------

The first attempt ran on 10 threads, for three passes. Its first pass
went faster and with fewer violations than top-route-5's (22,470 at 80%
against 27,883), but at 38.5 GB it was killed for memory 40 minutes in,
while a sign-off run of the function checks started beside it::

    Completing 80% with 22470 violations.
    elapsed time = 00:40:25, memory = 38542.46 (MB).
    Command terminated by signal 9

The route was started again on 8 threads. Killed for memory a second time
(38.9 GB, 44 minutes in, with other jobs on the machine), it was run a
third time on a machine left to it, and its first pass ended in 43.6
minutes with 35,450 violations, against 42,053 on the padded placement of
top-route-5 and 51,536 on the unpadded one::

    [INFO DRT-0199]   Number of violations = 35450.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5 ...
    Metal Spacing      255    862      0   2617      0    778      0    336
    Short                0   2678    141   1174     42    745     36    349
    eolKeepOut           0   9135      0   1715      0   1648      0    210
    [INFO DRT-0267] cpu time = 05:11:11, elapsed time = 00:43:36, memory = 34491.89 (MB), peak = 38505.55 (MB)

M2 and M3 still hold 25,000 of them (eolKeepOut, shorts and spacing), so
the margins moved wire up (M2 from 370,901 to 359,435 um, M3 from 414,468
to 469,234 um) without clearing pin access in the packed column. The
router's ``-droute_end_iter 1`` runs a second pass as well, which in
top-route-4 had taken 30 minutes for a fifth of its work, so this run was
stopped at the start of that pass, and the route was run once more with
``DETAILED_ROUTE_END_ITERATION=0``, which ends after the first pass and
writes the database with its violations.

The first pass ended at 07:44 with the same 35,450 violations and wrote
its database. The script then called ``make top-final`` in the main
checkout, where the RTL of top-size-1 had been merged in the meantime, so
make saw newer sources and began the flow again from synthesis. It was
stopped in placement. The routed database was kept, and the final stage
and GDS were run from a checkout of commit 14be0f0, whose RTL, constraints
and flow are those of the route, with ORFS's own ``do-`` steps, which check
no dependencies. The netlist for sign-off was synthesized again there from
the same RTL.

Final stage and sign-off
------------------------

The final stage wrote ``6_final.odb`` and the GDS merge took 16 s. The
routed timing of ``make top-report TOP_STAGE=6_final`` (one corner a
session, with its own extraction) is far worse than after the tree,
because the first pass left detours that nothing repaired. The worst path
runs from ``u_slice7/room_full[22]`` to the tenant state through one
buffer that drives 113 fF of detoured wire in 1.57 ns::

    6_final at the WC corner
    wns max -1563.49
    tns max -615985.12
    worst slack min -42.93

signoff's full run (``signoff run signoff/keta_mrp.toml``, 36 minutes)
ended in SIGNOFF FAIL. 12 checks passed, among them bench, coverage,
mutants, design, crossings, placement, grid, parasitics, corners, sdc,
constrained and exceptions. Size, slack and goals failed as listed in the
pending list. These failed:

===========  ==============================================================
Check        First failure
===========  ==============================================================
equiv        99 of 12,300 registers differ from the synthesized netlist
             (``u_final_merge.half_win_handle``, the request places'
             ``handle[5]``)
rtl          3 outputs (``apb_prdata[24]``, ``[26]``, ``[27]``) and 3,668
             registers differ from the RTL
gatesim      every run fails on the final netlist (``handle`` bit 5 lost),
             and every run passes on the synthesized one
power, ir    not measured, because the workload fails on the final netlist
structure    constant outputs ``apb_prdata[25]``, ``[28]``, ``[29]`` and
             ``spill_data[0]``, and 8 unread ``apb_pwdata`` inputs, none
             listed under ``[[allow]]``
macros       the slice's LEF differs from the one the layout was placed
             with (the placed slice's abstract), in its obstructions
electrical   2,428 pins over the slew limit at SS, 5 over capacitance
clocks       clock slew 201.7 ps at TT (limit 60), 80 pins over, on strip
             merge 3's claim flops
routing      25,036 router violations in signoff's own count
drc          2,308 violations, most of them M4 spacing and bends in the
             column
lvs          1,968 shorts
levels       the slice's sign-off report predates the RTL of this checkout
record       ``runs/signoff.csv`` has no row for keta_mrp
===========  ==============================================================

The equiv failure is a flow bug. The check passes on the placed database
(``3_4_place_resized``) and fails on the clock tree database, so we walked
back from each of the top's five ``scan_out`` ports through the buffers to
the chain's last flop::

    placed    scan_out[16] <- wire48258 <- load_slew48259 (net of 4 loads) <- u_move_control.slice[0][7]
    tree      scan_out[16] <- wire48258 <- load_slew48259 (net of 4 loads) <- u_ring_config.cfg_valid

The restitch after the tree looked for the first pin on the last flop's
net by walking back through every buffer. Repair had put a buffer there
that also fed the flop's own logic, so moving that buffer's input to the
new last flop fed three of ``u_move_control.slice[0][7]``'s loads from
``u_ring_config.cfg_valid``. Chains 17 and 18 had the same shape. Commit
e87616a stops the walk below any buffer that drives more than the way to
the port, and the tie-cell swap of the first stitch moves only the port's
own branch as well. The slice's chains end on buffered ports of their own
and passed both checks.

So the routed top of this run is functionally wrong from the tree on, and
its gate simulation, power and IR drop cannot be judged. It cannot be
mended by an ECO worth having, since its RTL is older than the size work
and its route is dirty. The next route starts from the fixed flow.

Flat timing
-----------

``make flat-timing`` (sta, both levels' final netlists, each instance
with the slice's SPEF, the top's SPEF from sign-off) ran all four
sessions in about 4 minutes each, and every session failed::

    session     setup WNS    setup TNS       hold WNS   slice budgets
    func SS     -1547.7 ps   -2,728,032 ps   -42.9 ps   21 violated
    func FF     -929.8 ps    -300,516 ps     -79.5 ps   22 violated
    shift SS    +940.0 ps    0               -124.3 ps  10 violated
    shift FF    +1076.5 ps   0               -85.5 ps   12 violated

The slice input budget is missed by 347 to 1,100 ps at SS and the output
budget by 388 to 1,932 ps, worst at ``u_slice7``, the farthest from the
column. 21 ``scan_in`` endpoints stay unconstrained in every session, as in
the trial. The flat figures stand for this dirty route only.

Hand-off
--------

``make handoff SLICE_ABSTRACT=build/mrp_slice`` collected all thirteen
views from the routed databases. They are views of the netlist above, so
none of them is fit to hand on.
