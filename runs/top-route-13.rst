top-route-13: corner buffers for every net between the column and a strip
==========================================================================

top-route-12's worst placed path ran from strip merge 1 in the north strip
to the final merge in the column through one wire of 334 ps. Its Steiner
tree crossed the slice array, and the legalizer had moved the repeaters
that stood over the array to its edges. The placement's buffering already
gave slice outputs into the column a buffer at the corner of the column and
the driver's strip. This run does the same for every net between the column
and a strip: a strip cell's column loads get a buffer at that strip's
corner, and a column net's loads in a strip get one there too (flow of
f358ea5, top-route-9's global placement, the measured wire model).

::

    [INFO FLW-0072] 1290 nets between the column and a strip buffered at the column's corners
    [INFO FLW-0071] 161 nets to both rows of slices split at the column's edge

==================================  ================  ================
Placement of top-route-9            top-route-12      top-route-13
==================================  ================  ================
Corner buffers                      512               1,290
Repair buffers                      14,217            12,296
Setup repair at placement           -604.8 to -90.7   -604.8 to -90.7
Placed WNS, TNS (ps, ideal clocks)  -102.4, -1,153.5  -83.3, -1,358.6
==================================  ================  ================

The worst placed path is now inside the column, from the final merge's
sequence registers through its compare to ``result_handle[15]``, with
three wires of 105 to 160 ps between repeaters along the column's height.

Clock layers at global routing
------------------------------

After the tree (-150.3 ps, TNS -29,871.1 ps, hold +8.8 ps; the corner
buffers lengthened the strip merges' ``verdict_retire`` paths to the far
slices, now -150.3 ps with 1,934.6 ps of slew at ``u_slice7``), global
routing ran with clock nets held to M6 and M7, the layers of the tree's
wire model, to remove the clock shift that top-route-12 found. The router
did not clear its overflow: it ran three rounds of 30 extra iterations and
took the non-default rule off 59 clock nets to make room
(``GRT-0273 Disabled NDR (to reduce congestion)``), and the stage was
stopped after 37 minutes. Where the overflow lay was not traced; M7 also
carries the power grid's straps. The setting was taken out of the flow, and a clock wire model that matches the layers
the router uses (M4 to M7) is the next step.

Slew at the slice pins
----------------------

The slice's timing views give its inputs no slew limit, so neither repair
nor the reports looked at them. With the top's constraints now limiting
slew to 320 ps everywhere (078861f), the report of this run's tree stage
lists 1,386 pins over the limit at SS instead of 218, 1,157 of them slice
inputs, the worst ``u_slice7/cfg_ring[3]`` at 2,357 ps. The next run's
repairs will see them.

Not run
-------

No global or detailed route of this run ended. Its tree-stage figures
are in ``4_cts_WC.rpt`` of its work folder, not committed.
