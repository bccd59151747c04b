top-place-2: the top RTL of 047364f placed, and the logic out in the strips
==========================================================================

The top RTL after the fixes of 047364f was synthesized with the slices boxed
and placed on the abstract of the placed slice (131 x 158 um), with the
flow of top-place-1. Synthesis gave 57,419 cells, 51,800 of them logic
cells once buffers and ties are left out, against the ceiling of 42,000.
Without wires the netlist met 1.25 ns at SS with 42 ps to spare, so the
logic depth alone was not the problem.

After global placement and repair the top was no better than in
top-place-1::

    tns max -13755950.00
    wns max -4324.86
    Instance count before 88752, after 111368

Detailed placement then failed (DPL-0036) after 25 minutes, with 13,224
cells moved off the slice array, most of them repair buffers. The numbers
below are therefore taken after repair, before detailed placement.

==================  =========  ==========
Unit                Endpoints  Worst ps
==================  =========  ==========
u_tenant_state      1,648      -4,325
u_request_buffer    3,527      -4,175
u_scheduler         265        -4,144
u_context_table     104        -4,093
u_move_control      96         -3,975
u_final_merge       161        -2,689
u_slot_pipeline     173        -2,668
u_spill_streamer    485        -1,717
u_result_port       97         -1,564
u_strip_merge1      164        -1,420
u_regs              973        -1,171
==================  =========  ==========

Every worst path starts at the grant record or the grant itself and holds
about 20 gates and twice as many repair buffers, some 2.5 ns of wire. The
region over the west column took only the named cells, that is the flops
and clock gates. Of the 92,000 unnamed cells after repair, 87,000 were
placed in the two strips and over the slices, so the grant loop ran along
strips 550 um long. ``rsp_ready`` still reached the ``rsp_data`` flops
through the place pick and missed by 1,564 ps.

The cause lies in the floorplan as much as in the RTL. The next runs put
all unnamed logic into the west column region, except the gates in front
of the strip merge registers, and take the first RTL fixes. Hold, routing
and the detailed placement itself were not measured.
