slice-route-4: ring gates as ICGx5, a buffer on scan_out, and a first ECO
=========================================================================

The RTL and floorplan are those of slice-route-3. The run (commit bad8bfa) carries the three
changes that slice-route-3 called for: only the 128 ring gates of 11 flops
drive their flops alone, now as ICGx5, every larger branch gets a tree, a
BUFx2 stands between each chain's last flop and ``scan_out``, and the shift
budget's minimum input delay is 20 ps as in func. It ran from the clock
tree to GDS in 106 minutes on eight threads, 86 of them in detailed
routing, which took eight passes against six in slice-route-3 (16,734
markers at first, 138 after pass 5, none after pass 8). The 44 extra
branch trees and 660 hold buffers made the ring table fuller again.

The ring gates came out late, not early. The clock trim raised 77 gates a
level and still left one branch 102 ps behind the free-running flops::

    Clock trim: 77 gates raised, 110 buffers on 200 gated branches, worst branch 102.0 ps off

At SS the ring flops are clocked at up to 453 ps, against a mean of 332
ps. An ICGx5 loads its driver more than an ICGx2 did, and the tree builder
put chains of delay buffers in front of some gates (``delaybuf_*``), one of
which drives its gate with a 292 ps edge at TT.

signoff (full run with ``--record``, 7.5 minutes)
-------------------------------------------------

=============================  ===============  ===============
Figure                         slice-route-3    slice-route-4
=============================  ===============  ===============
Setup slack, func SS           +84.5 ps         +82.1 ps
Hold slack, func SS            +8.6 ps          +8.2 ps
Hold slack, func FF            +5.4 ps          -7.6 ps
Hold slack, shift FF           -9.9 ps          -7.6 ps
Clock slew at TT (limit 60)    121 ps, 1,549    68 ps, 6 flops
                               flops
Clock skew, insertion at SS    96 ps, 306 ps    139 ps, 309 ps
Port register skew             48 ps            38 ps
Cells, utilization             31,569, 54.1%    31,855, 54.3%
Static IR drop (limit 0.9%)    0.33%            0.56%
Power on the workload at TT    23.3 mW          23.4 mW
DRC, LVS                       clean            clean
=============================  ===============  ===============

The electrical check now passes on ``scan_out``, but finds 25 pins on three
nets in the contexts with a slew of 0.335 ns against 0.32 ns at SS. Hold at
FF misses on 31 endpoints, by 106 ps in all, from the ring configuration
into the late ring tail flops. The mutants are those of the full bench (22
of 30 and 16 of 20 in control logic). The verdict is FAIL on slack,
clocks and electrical, and those three now stand in ``signoff/pending``.
The run's figures are the first rows of ``runs/signoff.csv``.

The ECO stage
-------------

``make slice-eco`` (``flow/mrp_slice/eco.tcl``) loads ``5_route.odb``
with extracted parasitics at both corners, puts a BUFx6f among the sinks
of every clock net whose edge is slower than 75 ps at SS, runs
``repair_design`` and ``repair_timing -hold``, legalizes, destroys the
wires of every net whose cells were added, moved or resized, and routes
again. It found what signoff found::

    ECO: delaynet_28_clk, 323.8 ps at SS over 56 sinks, buffered
    ECO: u_rings.g_ring\[19\].head_clk, 83.3 ps at SS over 11 sinks, buffered
    [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 41 hold buffers.
    ECO: 214 nets routed again

Detailed routing then failed. With the guides of every net in the
database, the router reported 1,101,318 markers at 60% of its first pass.
With the guides cleared on the 32,392 untouched nets, it read only 3,863
guides but still reported 685,087 markers at 30%. Both attempts were
stopped. So the router does not take the untouched nets' wires as they
are, and the stage is not part of ``make slice-final`` until it does. The
three misses stay open.
