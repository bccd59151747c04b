top-route-14: clock wires modelled at M4, and slew repair after the tree
=========================================================================

top-route-12 found the column's launch flops clocked about 300 ps later on
global routing parasitics than on the tree's wire model (M6), and
top-route-13 found that holding clock nets to M6 and M7 does not route. The
platform routes clock nets on M4 to M7, so this run models clock wires at
M4, the lowest of those layers. The tree stage also repairs slew once more
before timing repair, for the clone clock gates' enables and the slice
pins that the new slew limit covers. It starts from top-route-13's
placement (flow of 676e139 with those two changes, merged after it).

The trunk balance now puts the column at 1,122.0 ps (1,022.7 ps in
top-route-13). The slew repair after the tree found 389 nets over the limit
and inserted 1,090 buffers. Setup repair after the tree:

==================================  ================  ================
Tree stage, same placement          top-route-13      top-route-14
==================================  ================  ================
Clock model                         M6                M4
Setup repair start                  -234.0 ps         -182.3 ps
Setup repair end                    -148.0 ps         -83.0 ps
TNS at the end (endpoint sum)       -30,108.1 ps      -6,157.8 ps
Endpoints still failing             674               242
==================================  ================  ================

Not run
-------

The tree stage was still in its hold repair (2,548 endpoints with hold
misses at its start) when this record was written, so the run has no
tree database, report or global route here. Whether the M4 model matches the router's
parasitics is therefore not known yet.
