top-place-26: the mended top placed
===================================

The RTL of rtl-1, with the strip merge's bound read through one AND-OR
tree (64126e9), went through synthesis, floorplan and placement with the
flow of that commit on the slice built again for its sign-off on 889b0d1
(``make top-place TOP_CORES=6``, then ``make top-timing`` and ``make
top-check``). It is a placement trial of the mended RTL, to see what the
mends cost in timing before the next full run. Nothing after placement
was run.

The repair at placement started from -531.9 ps at SS with 2,366 endpoints
missing (the worst at ``u_regs.u_core.gen_ring_bank[15].empty``) and
ended at +0.5 ps in its own view, with 682 cells resized, 129 buffers
inserted and 9 cloned. The placed report, with ideal clocks and the wire
model measured on the routed top, reads::

    u_tenant_state.next_full[30]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1196.72 1206.02   -9.30 (VIOLATED)
    SLVT    5579 cells   9.4%
    all    59339 cells
    Design area 177915 um^2 68% utilization.

=================================  ===================  ===================
                                   top-place-25         top-place-26
=================================  ===================  ===================
RTL                                4f561a5              64126e9
WNS (ps, SS, ideal clocks)         -1.1                 -9.3
Cells                              59,222               59,339
SLVT share                         10.0%                9.4%
Floorplan and scan check           pass                 pass
=================================  ===================  ===================

The worst path ends in tenant state's list-full flags, which the mends did
not touch. The TNS of the placed report was not read (the report prints
the worst path of each group only), and hold at placement has ideal
clocks and is not judged. The floorplan and scan check passes, with 21
chains holding all 12,795 scan flops.

The tree stage on this placement (``make top-grt TOP_CORES=8``) stopped
after 12 minutes, in the detailed placement after the trunk was built::

    [INFO DPL-0034] Detailed placement failed on the following 4 instances:
    [INFO DPL-0035]  clktrunk_seam_2
    ...
    [ERROR DPL-0036] Detailed placement failed.

Its log had printed ``Trunk slots opened: 0``. Since the floorplan places
a tap at the west end of each slot row, each slot's blockage starts at the
tap's east edge, and the tree stage opened only blockages that reached the
rows' west edge, so the four seam repeaters had nowhere to stand. No run
had taken a floorplan with the slot taps to the tree before. The tree
stage now opens a blockage that lies within a slot's rows and covers
their height, and stops with FLW-0065 unless it opens every slot. Run
again, it printed ``Trunk slots opened: 4``; that run's tree and global
route are not recorded here.
