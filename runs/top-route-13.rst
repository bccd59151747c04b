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
