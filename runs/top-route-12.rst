top-route-12: timing on global routing parasitics, and a wire model measured on the routed top
================================================================================================

top-route-11 routed clean and missed setup by 546.2 ps at SS, where the
same placement had read -19.3 ps after the tree (top-route-9) on placement
estimates. Every top run so far went from the tree straight to detailed
routing, with the stage's incremental repair left out, so no run had read
its timing on the global router's parasitics. This run reads it, measures
the placement estimate against extraction, and places top-route-9's global
placement again with the measured wire model (flow of f358ea5, before the
corner buffers of top-route-13).

Global routing parasitics
-------------------------

top-route-10's tree (-21.8 ps on placement estimates) was globally routed
again and read on the router's parasitics::

    repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -skip_buffering
       0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -403.794 | -147060.6 | -178048.7 | 1957 | u_scheduler.ring_select_n[13]

So the routed misses were there at global routing. The stock repair of
this stage placed its long-wire buffers over the slice array, where the
detailed placer found no row for 408 of them within its reach (DPL-0036).
Sizing alone took the worst path to -310.8 ps in 20 rounds and stalled
there on the slot launch to ``u_slice7/slot_seq[18]``, after the move that
removes buffers had taken five repeaters off that wire (-993.6 ps at
round 10). The stage now repairs slew on placement estimates with the
project's legalization and only sizes for setup on the router's
parasitics, and it writes ``5_1_grt_timing.rpt``.

Wire model
----------

On top-route-11's routed database, 1,085 sampled signal nets of two to
eight pins had 5,822.7 fF of wire capacitance in extraction against
4,337.7 fF from the platform's placement model on the same placement, 1.34
times as much. The column's worst paths had about twice as much (the grant
path's inverter drove 32.8 fF routed against 18.0 fF estimated). The slot
launch to slice 7 lost instead on the clock: the column's launch flop was
clocked 143 ps later on the routed tree than on the estimate.

==================================  ================  ================
Placement of top-route-9            Platform model    1.34 x capacitance
==================================  ================  ================
Repair buffers                      10,556            14,217
Setup repair at placement           -418.8 to +8.35   -604.8 to -90.7
Placed WNS, TNS (ps, ideal clocks)  +8.35, 0          -102.4, -1,153.5
Cells placed                        53,743            57,419
After the tree, WNS and TNS (ps)    -21.8, -32.8      -119.3, -11,567.6
Hold after the tree (ps)            +4.4              +8.7
==================================  ================  ================

The worst placed path crosses from strip merge 1 to the final merge
through a wire of 334 ps between two repeaters, at the north strip's end
and at the column's edge, so the repeaters that stood over the array had
been moved off it. top-route-13 gives such nets a corner buffer. After the
tree the worst paths are the strip merges' ``verdict_retire`` to the far
slices of their rows (-119.3 ps, one CKINVDCx20 driving 112.1 fF along the
strip with 644.8 ps of wire) and ``rsp_ready`` into the result port's
clock gates (-51.4 ps).

Global routing of this run
--------------------------

The stage repaired slew on placement estimates (154 buffers in 108 nets,
of which 90 were moved off the array) and then reported on the router's
parasitics, with no overflow (``5_1_grt_timing.rpt``)::

    tns max -68111.35
    tns min -63740.69
    worst slack max -393.88
    worst slack min -287.22

The worst setup path is again the slot launch to ``u_slice7/slot_key[5]``.
Its launch flop is clocked at 1,237.9 ps on the router's parasitics and at
930.0 ps on the tree's wire model (M6), while slice 7's clock pin moved
only from 611.4 to 651.4 ps. The same path read -24.0 ps on the model, so
268 ps of its 370 ps of loss are clock skew and 102 ps are data path. We
take the clock nets' layers for the cause: the platform lets clock nets use
M4 to M7, and M4 and M5 have 1.6 to 1.7 times M6's resistance. The hold
misses of -287.2 ps are likely the same shift seen from the other side,
which was not traced. Holding clock nets to M6 and M7 at global routing
did not route (top-route-13). Setup repair by sizing on these
parasitics was tried and made the worst path worse, since its buffer
removal took repeaters off long wires (-515.7 ps after 437 rounds), so
the stage no longer runs it unless asked.

The clone clock gates' enables are still over the slew limit
(``clone_2_u_strip_merge3.u_winner_gate.u_icg/SE`` at 1,467.9 ps), as are
506 pins in all, most of them repeaters of nets between the strips and the
column that this run did not yet buffer at the corners.

Not run
-------

No detailed route: the run was judged at global routing. Hold was not
repaired at global routing, and flat timing and signoff did not read this
run.
