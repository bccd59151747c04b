top-route-10: setup repair at placement
=======================================

This run took top-route-9's global placement (the RTL of 4f561a5 on the
routed slice's views) through the flow of 68f41d4, whose only change ahead
of the tree is a setup repair after the placement's buffering
(``place_repair.tcl``, the hook after ``repair_design``). Placement and the
tree ran at two to four threads beside top-route-9's detailed routing.

Placement
---------

top-route-9's placement read -418.8 ps at SS, and its own record put the
cause in the final merge's wires, whose compare and select cross the
column three times. The tree stage's repair had already shown that the
resizer mends those paths. Run with ideal clocks straight after
``repair_design``, it found 247 failing endpoints and needed 74 s::

    repair_timing -repair_tns 100 -setup -verbose
         0* |  0 |   0 |   0 | 0 |  0 | +0.0% | -428.006 | ... | 247 | u_final_merge.result_handle[15]
      final | 34 | 245 | 122 | 5 | 22 | +0.0% |    1.277 | ... |   0 | u_tenant_state.next_full[18]

The final merge's paths went from the worst to met by buffering the long
wires between the pair flops and the handle select, and by upsizing the
compare's drivers. After detailed placement the placed top reads:

================================  ===============  ===============
Figure, SS, ideal clocks          top-route-9      top-route-10
================================  ===============  ===============
Setup WNS / TNS                   -418.8 / -12,792  +8.35 / 0
Cells                             53,650           53,743
SLVT share                        9.8%             10.1%
Design area, utilization          176,237 um2, 68%  176,244 um2, 68%
================================  ===============  ===============

The floorplan and scan check then failed chains 16 to 19 on both
placements. Each of those chains runs through a flop whose QN also drives
slice inputs behind the strip buffers, and the check's trace took those
slice pins for chain ends. The trace now ends a chain only on a scan
output or a slice's scan input, and the check passes with all 12,754 scan
flops on their chains. The bad floorplan case still fails.

Clock tree
----------

The tree stage took 69 minutes, of which setup repair took 30 (783
failing endpoints against top-route-9's 1,114) and hold repair 25. Setup
repair stopped on three endpoints of the final merge's handle flops. The
tree's balance came out as top-route-9's to within 1 ps, with the same 28
strip and 96 slice delay buffers.

======================================  ================  ================
Figure after the tree                   top-route-9       top-route-10
======================================  ================  ================
Setup WNS / TNS at SS                   -19.3 / -79.8     -21.8 / -32.8
Hold WNS at SS, FF                      +4.7, +7.3        +4.4, +8.2
Hold buffers                            3,457             3,504
Cells, SLVT share                       60,811, 9.4%      60,829, 9.3%
Mean clock arrival, top registers       929.9 ps          931.3 ps
Port registers outside +-30 ps          67 of 716         78 of 715
======================================  ================  ================

The worst setup path runs from a pair handle flop of strip merge 0 into
the final merge's handle flops. The port registers outside the window are
request port flops clocked 30 to 47 ps after the mean, as before.

The tree report of both runs lists slew misses that no record had
mentioned. The tree builder cloned the winner clock gates of strip merges
2 and 3 (``clone_1_u_strip_merge2.u_winner_gate.u_icg`` and two more, on
clock nets ``clonenet_*`` that it then built trees for), and the clones'
enable and test enable pins joined the original gates' nets unbuffered::

    clone_2_u_strip_merge3.u_winner_gate.u_icg/SE  320.00 1531.00 -1211.00 (VIOLATED)
    clone_1_u_strip_merge2.u_winner_gate.u_icg/ENA 320.00 1179.82  -859.82 (VIOLATED)

A first attempt held every clock gate with ``set_dont_touch`` during the
repairs, on the belief that the repair after the tree had made the clones.
It gave the same placement to the last figure, but the tree stage on it
(``q50q``, stopped during hold repair) still had the clones, which exist
as soon as the tree builder starts, and its setup repair ended at
-29.4 ps against -21.8 ps, because the gates could no longer be resized.
The hold was taken out again. The clones' enable nets need a slew repair
after the tree, which has not been written.

Global routing
--------------

Global routing ended without overflow in 13.5 minutes, with 1,841,764 um
of wire (top-route-9: 1,848,825 um) and the same layer shares to within
0.4 points (M2 28.9%, M3 21.5%, M4 28.4%, M5 20.6%).

Not run
-------

Detailed routing did not run on this database, because top-route-9's
detailed route took the memory (36 to 40 GB of 47) for the rest of the
session. The routed figures of the README are therefore still those of
top-route-9.
