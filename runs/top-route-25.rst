top-route-25: tree and global routing on top-place-24, and sizing on the router's parasitics
============================================================================================

Top-place-24's placement (work folder q51a, the flow of the commit that
adds this record with ``TOP_MAX_WIRE_LENGTH`` 0, 4 threads) through the
tree stage with setup repair and global routing; then the same global
routing again from its tree stage's database with setup repair by sizing
on the router's parasitics (work folder q51b, without the hold repair
there, which came later). The latter repair had run once before on
top-route-23's tree stage (work folder q50x2): it took TNS from -24,738.6 to
-279.8 ps in 19 minutes, and stopped at -98.1 ps on ``u_slice3``'s reset
release path, but left 44 resized and cloned cells overlapping, since the
hook did not legalize them; the hook now legalizes them and routes their
nets again.

This run also has the trunk's climb from the south tap and a repeater
halfway along each half strip. After the tree, at SS on the tree's wire
model, the trunk's and strips' buffers see at most 95.2 ps of input slew
(the south-west half strip's repeater; 43 ps up the seam), against 127 to
140 ps at the half strips' drivers in top-route-23. The strip trees' own
leaves reach 202.9 ps at a strip merge flop (151.3 ps in top-route-23),
and the slices' ``slice_id`` pins see under 2 ps.

==========================================  ================  ================
                                            top-route-24      top-route-25
==========================================  ================  ================
Placement                                   top-place-23      top-place-24
Balanced latency of the groups              760 to 794        783 to 822
Top registers' mean after the tree          745.2             775.4
Worst path after the tree                   -80.0             -89.9
Worst register path after the tree          -48.1             -51.8
TNS after the tree                          -4,499.8          -4,489.9
Hold buffers, hold after the tree (SS, FF)  2,272, +14.0,     2,305, +19.4,
                                            +8.8              +9.4
Global route: WNS, TNS                      -220.1, -21,260   -140.3, -19,126
Global route: hold                          -100.1            -39.9
With sizing at global route: WNS, TNS       n/m               -20.1, -64.1
With sizing at global route: hold           n/m               -39.9
==========================================  ================  ================

The reset release paths are gone from the worst paths: the slices' group
reads -60.6 ps at global routing before sizing and +0.3 ps after. The
sizing (751 s; 202 cells resized, 66 pin swaps, 21 clones) leaves five
endpoints, the grant loop from ``at_quota`` into ``gen_live[14]``'s count
(-20.1 ps). Hold misses by 39.9 ps, strip merge 1 into strip merge 0, and
is not repaired in this run. Global routing had no overflow. This is the
first global route on the tree whose timing is near its target.
