slice-route-5: a sound tree for the ring gates, and slew margin after global routing
====================================================================================

The RTL, floorplan and placed database are those of slice-route-4. Only the
clock tree stage and the repair after global routing changed, so the run
started from ``3_place.odb`` and reached GDS in 115 minutes on eight
threads, 102 of them in detailed routing.

Cause
-----

All three misses of slice-route-4 go back to the clock trim, which moves a
late gate up one level of the gates' tree. The tree builder balances the
gates' clock pins against the free-running flops, so nearly every gated
branch comes late by the gate's own delay, and the trim raised 77 gates.
Gates left their leaf buffers in whole clusters, and 52 of them ended up on
one delay buffer. Its routed net carried 146 fF and reached the far gates
with a 266 ps edge at FF::

    delaynet_28_clk  delaybuf_28_clk BUFx8_ASAP7_75t_L  gates 52 loads 56 slew 266.4

The ring tail gates on that net clocked their flops up to 120 ps after the
mean at SS. Global routing saw the net as lighter than it was, so the hold
repair there stopped at +10 ps and the extracted figure was -7.6 ps. The
same net put ten gates and two leaf buffers over 0.32 ns, 12 of the 25
electrical misses. The other 13 pins were on two data nets in the contexts
at 319 ps after global routing and 335 ps extracted.

The clock slew miss has a second cause. Even with a clean input edge, an
ICGx5 left 62 ps at TT after global routing on ``g_ring[19].head_clk``,
whose 11 flops span 44 um. On endpoints away from the bad net, hold moved
by 0.4 ps on average and 6.8 ps at worst between global routing and
extraction, so the hold margin was not the problem.

Fix
---

- The trim raises a gate only while the net above it keeps at most eight
  loads. It now raises 12 gates.
- The 128 ring gates are ICGx8DC. At their load that has 40% less output
  transition than the ICGx5.
- A flop more than 30 um from its leaf buffer gets a BUFx4f beside it. With
  strong ring gates, the worst clock slew after global routing was 56.7 ps
  on two ``hold_data`` flops 43 um from their BUFx8. Five flops on three
  ``hold_clk`` leaf nets are now buffered, and they come about 30 ps after
  their neighbours. They are not port registers.
- Repair after global routing aims 10% below the slew and capacitance
  limits (``PRE_GLOBAL_ROUTE_TCL``). It buffered five nets.

Two settings were tried and dropped. With ``-delay_buffer_derate 0`` the
tree builder placed the same 48 delay buffers. A hold margin of 15 ps added
305 hold buffers at the tree stage, which the figures above don't justify.

The clock tree stage, with placement parasitics, one corner a session::

    Clock trim: 12 gates raised, 85 buffers on 200 gated branches, worst branch 19.4 ps off
    2 flops of clknet_4_5__leaf_hold_clk more than 30 um from its buffer, buffered

=================================  =============  =============
Flow figure                        slice-route-4  slice-route-5
=================================  =============  =============
Gates raised, trim buffers         77, 110        12, 85
Most loads on a gate's driver      56             7
Gate clock pin slew at SS          241 ps         58 ps
Flop arrival spread, SS / FF       153 / 86 ps    68 / 41 ps
Hold buffers, tree stage           660            606
Clock slew at TT, global route     64.6 ps        44.0 ps
Nets repaired for slew, global     0              5
route
Hold buffers, global route         147            72
=================================  =============  =============

signoff
-------

The full run gives:

=============================  ===============  ===============
Figure                         slice-route-4    slice-route-5
=============================  ===============  ===============
Setup slack, func SS           +82.1 ps         +71.9 ps
Setup slack, func FF           +351 ps          +343 ps
Hold slack, func SS            +8.2 ps          +6.5 ps
Hold slack, func and shift FF  -7.6 ps          +7.0 ps
Clock slew at TT (limit 60)    68.2 ps          42.8 ps
Clock skew, insertion at SS    139 ps, 309 ps   74 ps, 322 ps
Port register skew, SS         38 ps            23 ps
Worst data slew at SS (0.32)   0.335 ns         0.294 ns
Cells, utilization             31,855, 54.3%    31,712, 54.5%
SLVT share of cells            16.1%            16.2%
Static IR drop (limit 0.9%)    0.56%            0.33%
Power on the workload at TT    23.4 mW          23.5 mW
DRC, LVS                       clean            clean
Tree to GDS                    106 min          115 min
=============================  ===============  ===============

Detailed routing started from 16,933 markers and took eight passes (3,207
after the first, 258 after the third, none after the eighth). The worst hold
endpoint is now a scan link in the contexts, and the worst setup path runs
from a ring select flop into a span gate's enable.

With the three rows gone from ``signoff/pending`` and the testbench of
run bench-4, the full run gives the slice's first clean verdict::

    PASS  slack        36 of 36 items passed, 336 s
    PASS  clocks       10 of 10 items passed, 622 s
    PASS  electrical   13 of 13 items passed, 335 s
    PASS  mutants      2 of 2 items passed, 1508 s
    SIGNOFF PASS mrp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures stand in ``runs/signoff.csv``. The draw of mutants reaches 86.7%
(26 of 30) and 80% of the control mutants.

The chains were traced again from the routed database, and the shift
simulation passes (``make scan-sim-slice``, 6 minutes)::

    SCAN chains 2, longest 3621, cycles 10928
    SCAN port checks 14617, tap checks 7241, errors 0
    SCAN PASS

The LEF keeps its outline and all 398 pins. Only the bloated obstructions
on M1 and the Vt layers reach 0.1 um lower, to 0.031 um above the die edge.
