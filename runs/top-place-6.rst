top-place-6: a legal placement of the top, and its timing
==========================================================

The RTL is that of top-place-5. In top-place-5, detailed placement failed
(DPL-0036) on 5,583 cells. Every one of them was a buffer that the flow had
added (``wire*``, ``load_slew*``, ``place*`` and the port buffers), and in
the failed database 5,582 cells outside any group sat in the west column.
Space was not the problem. We measured row area against cell area in the
database after repair:

=======================  ===========  =========  ===========
Area                     Rows (um2)   Cells      Utilization
=======================  ===========  =========  ===========
West column              26,588       54,987     32.6%
North strip              14,557       10,440     8.5%
South strip              14,704       13,083     10.6%
=======================  ===========  =========  ===========

The detailed placer treats the region of a group as a fence for every cell
outside the group. Such a cell can't take a site inside the region, and
the west column region covers the whole column. Buffers from timing-driven
placement and repair join no group. After repair, 4,258 of them lay in the
column, and moving cells off the slice array put another 1,300 or so at the
column's east edge. The only legal sites left to them were in the strips,
beyond the legalizer's search window.

Fix
---

The detailed placement hook now adds to the west column group every
movable cell outside a group that lies in or across the column. On the
database of top-place-5 that legalized every cell, but the placement check
then failed (DPL-0008, DPL-0033) on 103 column cells. All of them stood in
the last site of a strip row and ended at x = 70.578 um, while the region
ended at 70.536 um. That edge was 0.2 of a site off the 54 nm grid, and the
strip rows run on east of it, so the placer used the part site. The region
is now cut at the last whole site (70.524 um). Because the region is made
before global placement, placement was run again from its first step::

    [INFO FLW-0040] west column region holds 51862 cells, 7583 cells left to the strips
    [INFO FLW-0030] moved 5961 cells off the slice array
    [INFO FLW-0032] 6657 new cells joined the west column group
    Total Placement Failures:          0
    max displacement           11.9 u
    Delta HPWL                  -2.0 %

The placement check is clean, and the floorplan check (``make top-check``)
passes. After detailed placement the column is 34.9% full, the north strip
11.9% and the south strip 12.9%, and no cell is left over the slices.

Timing
------

All figures are setup slack in ps at SS with ideal clocks and parasitics
estimated from placement, per endpoint unit. Global placement doesn't repeat
across small changes. With the same RTL and a region 12 nm narrower, the
slack after repair came out 286 ps worse than in top-place-5, so the
second column, not the first, shows what detailed placement cost.

=================  ==============  ==============  ==============
Unit               top-place-5     top-place-6     top-place-6
                   after repair    after repair    placed
=================  ==============  ==============  ==============
u_final_merge      -2,516          -2,883          -3,134
u_scheduler        -2,597          -2,742          -2,781
u_tenant_state     -2,565          -2,352          -2,335
u_request_buffer   -2,020          -2,112          -2,093
u_context_table    -2,070          -2,047          -2,032
u_move_control     -1,659          -1,773          -1,775
u_strip_merge3     -2,068          -1,393          -1,647
u_regs             -1,573          -1,556          -1,563
u_slice4                           -1,412          -1,427
u_spill_streamer   -726            -883            -1,123
u_slot_pipeline    -1,227          -941            -977
u_result_port      -714            -712            -696
all, TNS           -7,493,552      -7,256,444      -7,514,030
=================  ==============  ==============  ==============

From ``make top-timing``, the worst setup slack at SS is -3,134 ps between
registers, -2,073 ps at a clock gate enable, -487 ps from inputs and -511
ps to outputs. At FF it is -1,924 ps. Hold is met at both corners with
ideal clocks, the least margin being 4 ps at FF from an input port into
``u_request_port``. The Vt mix is 7.3% SLVT, 36.6% LVT and 56.1% RVT of
77,739 cells.

Detailed placement cost about 250 ps on the nets that cross the slice
array. The final merge, the strip merges and the spill streamer lost about
250 ps, most slice inputs 190 to 400 ps, and the logic that stays in the
column almost nothing. The worst path runs
from the final merge's ``win_index`` out to the strips and back, and three
of its buffers drive wires of 390 to 470 ps each::

     1    12    55   467   885 v wire48607/Y (BUFx16f_ASAP7_75t_R)
     1    51    59   431  2292 v wire43064/Y (BUFx16f_ASAP7_75t_R)
     1     9    47   387  4117 v wire41629/Y (BUFx16f_ASAP7_75t_R)
                            -3134   slack (VIOLATED)

The scheduler, tenant state and context table paths start at
``u_spill_streamer.space`` and end in the grant record, the live count and
the ring, as in top-place-5.

Open
----

Slew is not clean after placement. Repair left the scan enable net without
buffers (the functional constraints hold ``scan_en`` at 0), and all 11,512
SE pins miss their limit. Another 692 pins miss the 320 ps limit, the worst
at 1,690 ps on a timing-driven placement buffer. The clock tree step runs
the detailed placer again after its timing repair, and its new buffers
will meet the same fence until that step adds them to the column group
too. Clock tree, routing and real hold were not run.
