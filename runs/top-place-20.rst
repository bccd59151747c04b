top-place-20: nets from strip to strip by the column's corners
===============================================================

top-place-19's placement (work folder q50n) still had 12 nets that ran from
one strip straight across the slice array to the other, each with a
repeater over a slice that legalization had moved to a strip edge: the scan
inputs of the north slices from their pins on the south edge, and the north
slices' scan outputs back to them. In top-route-11 such a net,
``scan_in[5]``, was routed on M7 over the array with 2.3 ns of slew.

The placement's buffering now gives every net from one strip or row of
slices to the other, without a pin in the column, a buffer at the far
strip's corner with the column, driven by one at the near strip's corner
(16 nets), so that the net runs along both strips and up the column, where
repair can place repeaters. The first try named the far buffer for the
second insertion, but the buffer's name gets a number appended, so the near
buffer was not made and 8 nets still crossed; the far buffer is now found
as the driver of the far loads.

The run started from top-place-19's global placement (same RTL, netlist,
constraints and abstract, 4 threads), in work folder q50o, with the flow of
the commit that adds this record.

==============================  ===============  ===============
                                top-place-19     top-place-20
==============================  ===============  ===============
Nets across the slice array     12               0
Worst scan_out path in func     met              +6.9 ps
WNS, TNS (ps, SS, ideal)        -14.6, -54.9     -23.0, -65.2
Cells                           56,869           56,950
SLVT share                      9.7%             9.7%
==============================  ===============  ===============

The worst path is again ``u_slice3`` into strip merge 1's ``bound_seq``.
The func constraints bound the scan ports' paths by one core period, and
the detour through the column keeps them inside it (worst scan_out +6.9
ps). The count of nets across the array is read from the placed database:
nets with pins in both strips or slice rows and none in the column.

Worst endpoint of each group at SS (``make top-timing``, format end;
Required and Actual in ps)::

    max_delay/setup group inputs
    u_slice3/scan_in[0] (mrp_slice)      1441.85 1420.64   21.21 (MET)
    max_delay/setup group outputs
    scan_out[7] (output)                 1250.00 1243.06    6.94 (MET)
    max_delay/setup group registers
    u_strip_merge1.bound_seq[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1170.42 1193.41  -22.99 (VIOLATED)
    max_delay/setup group clk
    u_context_table.gen_ring[5].u_ring_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1158.13 1161.05   -2.92 (VIOLATED)
    min_delay/hold group registers
    u_request_buffer.gen_place[4].key_n[47]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)    9.02   48.74   39.73 (MET)

The clock tree and global routing of this placement are top-route-15.
