top-route-1: the clock tree of the top, and why routing was not reached
======================================================================

The run starts from the legal placement of top-place-6 and the same RTL. The
flow now has targets past placement (``make top-cts``, ``top-grt``,
``top-route``, ``top-final``), a per-corner report (``make top-report
TOP_STAGE=...``) and ``make handoff``. It was run on 4 threads with
``TOP_SETUP_REPAIR=0`` and ``SKIP_INCREMENTAL_REPAIR=1``, so that setup
repair did not hold up the first pass. No attempt got past the clock tree
stage with a hold result worth routing, so global routing, detailed
routing, antenna repair, fill and GDS were not run. The last attempt met
hold after the tree but failed detailed placement on one hold buffer, so
it wrote no database.

Clock trunk
-----------

The tree builder now builds only the register trees. Before it runs, the
slices' clock pins leave the clock net. After it runs, a script builds the
trunk of the specification. A root buffer sits in the south strip at the
clock pin. Its net rises through the middle seam (x = 344.3 um) to a tap in
the north strip, and a second tap sits in the south strip. Each tap drives
a west and an east half-strip buffer, and each slice has its own driver
just outside its pin edge. The trunk is modelled at M6 (11.9 ohm/um),
close to the M7 it crosses the array on.

The balance is struck at SS. A slice's registers are taken to see its pin
arrival plus its insertion delay, midway between the abstract's
``min_clock_tree_path`` and ``max_clock_tree_path``. The latest group sets
the target, and every earlier group gets a chain of BUFx4 at its head. The
first pass on the routed abstract of slice-route-3 gave::

    Clock after the trunk  top  598.9  u_slice0  663.0 ... u_slice4  528.7 ps
    Clock balanced         top  653.0  u_slice0  661.0 ... u_slice7  656.3 ps
    Clock balance: slice insertion 278.9 ps, 2 delay buffers ahead of the column tree, 20 ahead of slices

The north slices arrive 135 ps after the south ones because the trunk
crosses the array unbuffered. There are no rows in the seams.

Scan enable
-----------

The clock tree stage's first hook lifts the case on ``scan_en`` for one
``repair_design`` pass. The pass found 657 slew violations and added 1,495
buffers, most of them on the scan enable tree. The report script checks
every SE pin with the case lifted. It has not yet run on a finished clock
tree database.

Detailed placement fence
------------------------

ORFS runs the detailed placer straight after the tree builder, so the hook
wraps ``clock_tree_synthesis``. Its new buffers and the trunk join the west
column group through ``legalize.tcl`` before legalization::

    [INFO FLW-0030] moved 1016 cells off the slice array
    [INFO FLW-0032] 3127 new cells joined the west column group
    Total Placement Failures:          0
    max displacement           10.7 u

Attempts
--------

Each attempt was stopped once it was clear that it would not converge. The
logs are in ``build/keta_mrp/logs/4_1_cts_*.log``.

===================================  ========================================  ==============================
Attempt                              Result                                    Why stopped
===================================  ========================================  ==============================
placed abstract, stock setup repair  WNS -3,530 to -2,675 ps in 230 moves,     about 460 endpoints left
                                     8 minutes
placed abstract, -max_iterations     still moving at 655 moves                 option bounds only one phase
300
placed abstract, 767 ps insertion    8,699 hold endpoints, WNS -1,460 ps       abstract written with an ideal
                                                                               clock
routed abstract, one register tree   8,498 hold endpoints, WNS -658 ps; after  repair stalled, 9,706 buffers
                                     repair -622 ps
routed abstract, strip roots         hold met with 10,130 buffers, then        DPL-0036 on ``hold63758``
                                     detailed placement failed
===================================  ========================================  ==============================

The placed abstract has a ``max_clock_tree_path`` of 767 ps and a
``min_clock_tree_path`` of 0, and its clock-to-output arcs (230 ps at SS)
hold no insertion. The abstract was written with an ideal clock. Balancing
the top to 767 ps put 46 delay buffers in front of the column tree and
failed hold everywhere. Such a view now counts as having no insertion. Its
clock pin also loads 1.28 pF (the unbuffered net), which gave a slew of
1.4 ns at the slice pins. The routed abstract loads 10.6 fF.

With one register tree over the column and both strips, the worst hold path
ran from ``u_slice6`` into ``u_strip_merge3.pair_handle[0]``. The strip merge
flop was clocked at 1,338 ps against a column mean of 653 ps, through a
string of 130 to 170 ps wire segments along the strip::

     1   55.0   39.8  158.7  752.4 ^ clkbuf_3_5_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
     2   54.9   39.6  150.1  902.5 ^ clkbuf_3_5_1_clk_regs/Y (BUFx24_ASAP7_75t_L)
                22.4    0.4 1338.7 ^ u_strip_merge3.pair_handle[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            -658.3   slack (VIOLATED)

The registers and clock gates in the strips (328 in each strip) now hang on
a root buffer of their own, one in each strip. The tree builder gives each
root its own tree, and the trunk feeds the roots from the strip taps. They
are balanced as groups of their own. On the rewritten routed abstract
(slice-route-4, insertion 319.4 ps at SS) that gave::

    Clock after the trunk  column  711.4  clkstrip_root_north  544.2  clkstrip_root_south  395.9  u_slice0  715.8 ... u_slice7  568.6 ps
    Clock balanced         column  711.4  clkstrip_root_north  702.1  clkstrip_root_south  706.8  u_slice0  712.5 ... u_slice7  724.2 ps
    Clock balance: slice insertion 319.4 ps, delay buffers 0 ahead of the column tree, 18 of the strips, 24 of the slices

Every group lies within 21 ps of the latest. Slices 2, 3, 6 and 7 were 12
ps early and got one buffer of about 25 ps, so they now come 20 ps late.
The threshold for a chain should be half a buffer, not 5 ps.

Hold after the tree, at both corners with the 10 ps margin:

=========================  ===============  =================  ===========
Tree                       Failing          WNS, TNS (ps)      Hold buffers
=========================  ===============  =================  ===========
one register tree          8,498            -658, -453,621     9,706, stalled at -622
strip roots                6,391            -99, -40,335       10,130, met
=========================  ===============  =================  ===========

Most of the remaining endpoints are scan inputs (SI) and port flops, for
example ``u_request_port.port_data[93]$_DFF_P_/SI``. The repair took 388 s.
The detailed placement that follows it then failed on one of the new
buffers::

    [INFO FLW-0032] 9835 new cells joined the west column group
    Total Placement Failures:          1
    [INFO DPL-0035]  hold63758
    [ERROR DPL-0036] Detailed placement failed.

The stage stops there with no database, so the cause was not looked at.

What failed or was not checked
------------------------------

* The clock tree stage has no database, so there are no WNS, TNS, skew,
  slew or port-window figures from the report script with a built tree.
  Setup after the tree was last seen at -3,530 ps (placed abstract). Global and detailed
  routing, overflow, DRC, antennas, fill, GDS, the SS and FF final reports
  and the hand-off were not run.
* ``make handoff`` fails as it must while views are missing. On the placed
  abstract it named the top's GDS, netlist and both SPEF files, the slice's
  typical Liberty and the slice netlist (``logs/handoff_bad.log``).
* Setup repair is off in this pass. On the current RTL it closes little
  of a 3.5 ns gap and runs for hours.
* The routed abstract was rewritten from slice-route-4 (insertion 236 to 402
  ps at SS) while the run was going. Its new LEF then made make redo the
  floorplan, which was stopped before placement. The last attempt runs the
  clock tree step alone on the top-place-6 placement.
* The abstract's LEF differs from the placed one only in the slice's
  obstructions, which now reach 0.103 um from the inner edge instead of
  1.057 um. The placement keeps the placed LEF's master.
* The trunk's north-south offset depends on how the router lays the
  crossing. It is balanced on the estimate and has not been checked on
  extracted parasitics.
