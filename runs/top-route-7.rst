top-route-7: the top of top-size-1 through setup repair, one detailed pass and sign-off
=====================================================================================

The run places the RTL of top-size-1 (main at e87616a, 4 threads, placed
slice views), builds the tree with setup repair on the routed slice's
views (4 threads), and goes through global routing and one detailed pass
(6 threads) to GDS, with the flow of d6192bc. Its first tree showed a
second restitch fault (the south slices' ``slot_seq[1]`` hung on a net that
kept the name ``scan_out[18]``), so the tree was built again after the fix.

=====================================  ==============  ==============
Figure                                 top-route-6     top-route-7
=====================================  ==============  ==============
Placed cells                           65,242          53,107
Setup WNS / TNS at SS after the tree   -658 / -239,423 -148.9 / -697
Hold WNS at SS, FF after the tree      +10.3, +9.8     +3.4, +8.2
Cells after the tree, utilization      69,904, 68.3%   62,165, 68.1%
Global route overflow                  0               0
Violations after one detailed pass     35,450          47,999
Detailed pass time, peak memory        43.6 min, 38.5  58.2 min, 32.8
Routed setup WNS / TNS at SS           -1,563 / -615,985  -932.8 / -89,301
=====================================  ==============  ==============

After the tree the worst path runs from the final merge's copy of the
record to strip merge 2's claims over about 700 um (-148.9 ps), and the
input group is met. The routed timing is that of one unrepaired pass.

signoff's full run on it (``build/signoff/keta_mrp`` of the run's checkout,
38 minutes) ended in SIGNOFF FAIL with 14 checks passed. equiv and
gatesim now pass (24 of 24 runs on both netlists), so both restitch fixes
hold. These failed:

===========  ==============================================================
Check        First failure
===========  ==============================================================
rtl          outputs ``apb_prdata[24]``, ``[26]``, ``[27]`` and
             ``spill_data[0]`` and 4,438 registers not shown equal to the
             RTL, while equiv and gatesim pass; not analysed yet
structure    reserved read bits and the spare spill bit; listed under
             ``[[allow]]`` since (7522e86), after which the check passes
macros       the slice LEF of placement (placed views) differs from the
             routed one in its obstructions; the next run must place on
             the routed views
power, ir    the workload clocks apb_clk at 2.2 ns, and func signs it off
             at 10 ns; ``power.workload`` must give the bench that period
electrical   2,226 pins over the slew limit at SS, 3 over capacitance
clocks       slew 69.6 ps at TT on strip merge 3's retire flop (limit 60)
routing      router violations of the one pass
drc, lvs     M4 spacing and bends in the column; 2,075 shorts
levels       the slice's sign-off report predates this RTL
record       no row in ``runs/signoff.csv``
===========  ==============================================================

The first detailed pass took 58 minutes at 32.8 GB and left more
violations than top-route-6 (47,999 against 35,450), again packed at the
column's east edge, where the layout picture shows the column's west half
nearly empty. The next run must spread the column.

Flat timing
-----------

``make flat-timing`` ran on this run's sign-off netlist and parasitics
with the slices of slice-route-6, so it is the first flat timing on a
netlist that equiv passes. Every session fails, and the figures are those
of one unrepaired detailed pass:

===========  ==========  ===========  ==================================
Session      Setup WNS   Hold WNS     Slice budgets missed
===========  ==========  ===========  ==================================
func SS      -932.7 ps   -13.4 ps     inputs by 296 to 846 ps, outputs
                                      by 283 to 508 ps
func FF      -589.3 ps   -21.7 ps     inputs by 74 to 631 ps
shift SS     +940.7 ps   -31.2 ps     inputs of slices 2 and 3, hold
shift FF     +1,104 ps   -21.3 ps     input of slice 3, hold
===========  ==========  ===========  ==================================

At SS the top's registers see the clock between 736.9 and 908.5 ps
(mean 816.9 ps), and the slices' own trees put their means 4.5 to 44.4 ps
before the top's, so 10,365 slice registers on port paths lie outside the
window of 30 ps. The 21 ``scan_in`` endpoints stay unconstrained in every
session, as in top-route-6.
