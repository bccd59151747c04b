top-place-25: repeaters at most 100 um apart
=============================================

After the tree of top-route-25 the worst paths ran from ``u_slice3``'s
``room_move`` pins 480 um along the north strip into move control in the
column, through 660 ps of wire in three pieces of 190 to 260 um: the
resizer spaces repeaters as far as a BUFx16f can drive within the slew
limit. With ``TOP_MAX_WIRE_LENGTH`` at 100, the slew and capacitance repair
of placement, of the tree stage and of global routing keeps wires to
100 um (``wire_length.tcl``).

The run placed top-place-24's floorplan again from global placement (work
folder q51c, the flow of the commit that adds this record with
``TOP_MAX_WIRE_LENGTH`` 100, 4 threads).

=================================  ===================  ===================
                                   top-place-24         top-place-25
=================================  ===================  ===================
Buffers from slew and cap repair   12,868 in 3,246      15,242 in 4,146
                                   nets                 nets
WNS, TNS (ps, SS, ideal clocks)    -5.4, -22.5          -1.1, -1.1
Cells                              56,868               59,222
SLVT share                         10.6%                10.0%
=================================  ===================  ===================

Its tree and global routing are top-route-26.
