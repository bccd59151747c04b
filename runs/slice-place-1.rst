slice-place-1: the slice through placement
==========================================

The first full slice (SEARCH_CONTEXTS 12) was synthesized, floorplanned and
placed with ``make slice-timing`` on 6 threads. Synthesis gave 30,952 cells
with the four SRAMs (3,114 buffers, about 27,830 logic cells, 7,241 flops).
A scratch copy with 14 contexts gave 31,208 against 30,026 for the same
source at 12, about 590 cells a context, so no allowed value comes near the
planned 22,000. We keep 12, the least that sustains one slot per cycle.

The placed slice meets 800 MHz at SS with margin::

    detailed place report_wns
    wns max 0.00
    worst slack max 184.8

=============================  ========  ================================================
Path                           Slack ps  Logic
=============================  ========  ================================================
verdict_slice[1] to valid bit  +184.8    retire decode into the 1,024 valid flops
in_ring_select to SRAM ce_in   +238      cycle 5 ring lookup to the SRAM enable
ring select to clock gate      +251.7    enable of a ring's gap clock gate
room_move[31] to its pin       +224      output flop to pin
=============================  ========  ================================================

Starting utilization was 53.1% on a 130.9 x 158.5 um outline, placed
10,791 um2 on a 20,294 um2 core. SLVT cells were 24.9% at synthesis and
17.1% after placement. A scratch global route showed no overflow (25%
average use). A static drop estimate at TT with default activity and
2.0 mW per SRAM, fed at the M6 straps, read 0.33% on VDD and 0.32% on VSS
against the slice's 0.9%.

The first run of the floorplan check caught 4,388 supply pins of new cells
left unconnected by timing-driven placement. Both placement hooks now
reconnect them. ``signoff run --early`` gave SIGNOFF PARTIAL with lock,
taps, sdc, constrained and exceptions passing.

Not checked in this run: clock tree, routing, hold, DRC. One scratch clock
tree run (not a flow stage yet) added 6,373 hold buffers, mostly on scan
links, and left 239 ps of skew between the clock-gate tree and the register
tree, which is the next work on the slice.
