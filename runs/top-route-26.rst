top-route-26: tree and global routing with repeaters at most 100 um apart, and hold repair at global routing
=============================================================================================================

Top-place-25's placement (work folder q51c, the flow of the commit that
adds this record with ``TOP_MAX_WIRE_LENGTH`` 100, 4 threads) through the
tree stage with setup repair, and global routing with setup repair by
sizing and hold repair on the router's parasitics, then legalization and
incremental routing of the changed nets.

==========================================  ================  ================
                                            top-route-25      top-route-26
==========================================  ================  ================
Placement                                   top-place-24      top-place-25
Top registers' mean after the tree          775.4             771.3
Worst path after the tree                   -89.9             -124.5
Worst register path after the tree          -51.8             +0.2
TNS after the tree                          -4,489.9          -1,476.3
Hold buffers, hold after the tree (SS, FF)  2,305, +19.4,     2,336, +19.4,
                                            +9.4              +9.9
Tree stage's time                           28 min            46 min
Global route before repair: WNS, TNS        -140.3, -19,126   -121.0, -14,670
Global route after sizing: WNS              -20.1             +0.1
Global route, hold before its repair        -39.9             -101.2
Global route, final: WNS, TNS               -20.1, -64.1      -1.6, -1.6
Global route, final hold (TNS)              -39.9 (n/m)       -40.1 (-63.4)
Global route's time                         24 min            58 min
==========================================  ================  ================

(top-route-25's global route columns are those of its run with sizing,
work folder q51b, which had no hold repair.)

With the wire length limit every register path meets after the tree; what
misses there are the far slices' outputs into move control, now
``u_slice7``'s (-124.5 ps), whose net still has a 456 ps piece. After the
tree stage the router's parasitics put hold at -101.2 ps; the hold repair
took 28 minutes and left one path, inside strip merge 0 from
``even_search`` to ``held_index[12]`` (-40.1 ps), and the step that moves
cells off the slice array then moved 598 cells, most of them the repair's
new buffers. Setup after all of it reads -1.6 ps (``u_slice5`` into the
top), TNS -1.6 ps. Global routing had no overflow. This is the first
global route whose setup and hold are both within 41 ps of their targets;
no detailed route of it was started in this session.
