Runs
====

One row per run that decided something. Slack is at SS with 5% derates and
30 ps setup uncertainty, in ps. Placement runs have ideal clocks and
parasitics estimated from placement, so hold, routing overflow and DRC are
not measured there ("n/m"). Each run has a record beside this file.

=======================  ==========  ===============  ======  ===========  ====  ========  ======  ========================
Run                      Commit      Stage reached    WNS     TNS          Hold  Overflow  DRC     Area
=======================  ==========  ===============  ======  ===========  ====  ========  ======  ========================
slice-place-1            1d85342     placement        0       0            n/m   n/m       n/m     10,791 um2 placed, 53%
top-place-1              771bcc1     placement        -4,260  -9,537,458   n/m   n/m       n/m     173,672 um2 placed, 84%
top-place-2              2f966e6     global place     -4,325  -13,755,950  n/m   n/m       n/m     182,288 um2, 78%
top-place-3              round 3     global place     -2,740  -7,731,042   n/m   n/m       n/m     178,523 um2, 76%
top-place-4              round 3     global place     -3,780  -9,186,840   n/m   n/m       n/m     179,103 um2, 76%
top-place-5              163c6c4     global place     -2,597  -7,493,552   n/m   n/m       n/m     178,594 um2, 76%
top-place-6              5cc88ac     placement        -3,134  -7,514,030   n/m   n/m       n/m     178,887 um2 placed, 76%
top-place-7              a587af6 *   placement        -5,309  -11,071,918  n/m   n/m       n/m     180,481 um2, 77%
top-place-8              a587af6 *   placement        -3,952  -7,599,758   n/m   n/m       n/m     180,028 um2, 77%
top-place-9              a587af6 *   placement        -5,101  -10,700,695  n/m   n/m       n/m     180,635 um2, 77%
slice-route-1            f1956f7     detailed route   n/m     n/m          n/m   0         67      stopped after 3.5 h
slice-route-2            5732a30     detailed route   n/m     n/m          n/m   0         1,332   stopped after 2.5 h
slice-route-3            b798253     GDS              +84     0            +5    0         0       31,569 cells, 54.1%
slice-route-4            bad8bfa     GDS              +82     0            -8    0         0       31,855 cells, 54.3%
slice-route-5            163c6c4 +   GDS              +72     0            +7    0         0       31,712 cells, 54.5%
top-route-1              7829868     clock tree       -3,530  n/m          -99   n/m       n/m     DPL-0036 after hold repair
top-route-2              048e0e5     clock tree       -3,502  n/m          +11   n/m       n/m     91,621 cells, 76.8%
top-place-10             163c6c4 +   placement        -1,496  -2,499,872   n/m   n/m       n/m     65,258 cells, 68%
top-route-3              163c6c4 +   global route     -1,655  -2,926,123   +10   0         n/m     70,387 cells, 68.4%
top-route-4              163c6c4 +   detailed route   -1,674  -2,898,110   +10   0         37,975  69,714 cells, 68.2%
slice-route-6            70d5916     GDS              +72     0            +7    0         0       31,712 cells, 54.5%
top-route-5              70d5916 +   detailed route   -1,360  -1,450,367   +10   0         51,536  70,169 cells, 68.2%
top-place-11             round 5     placement        -1,253  -761,231     n/m   n/m       n/m     72,968 cells, 68%
top-place-12             round 5     placement        -621    -359,141     n/m   n/m       n/m     69,018 cells, 68%
top-place-13             81540dc     placement        -525    -67,281      n/m   n/m       n/m     73,459 cells, 68%
top-place-14             1e0bc1b     placement        -548    -45,971      n/m   n/m       n/m     65,733 cells, 68%
top-place-15             e8f7b2d     placement        -424    -45,664      n/m   n/m       n/m     65,986 cells, 68%
top-place-16             aa2d38c     placement        -967    -69,480      n/m   n/m       n/m     64,924 cells, 68%
top-place-17             c212fa9     placement        -640    -123,226     n/m   n/m       n/m     65,242 cells, 68%
top-size-1               f216682     placement        -353    -22,240      n/m   n/m       n/m     54,590 cells, 68%
top-size-1               9f095e6     placement        -700    -47,986      n/m   n/m       n/m     54,606 cells, 68%
top-size-1               e8f0c21     placement        -324    -79,730      n/m   n/m       n/m     55,234 cells, 68%
top-place-18             c212fa9 +   placement        -785    -579,157     n/m   n/m       n/m     66,425 cells, 68%
top-route-6              c212fa9 +   GDS              -658    -239,423     +10   0         35,450  69,904 cells, 68.3%
top-route-7              e87616a +   GDS              -149    -697         +3    0         47,999  62,165 cells, 68.1%
top-timing-1             8cdb791     placement        -425    -75,089      n/m   n/m       n/m     53,111 cells, 68%
top-timing-2             b23d509     placement        -73     -1,314       n/m   n/m       n/m     53,112 cells, 68%
top-route-8              caafc29 +   GDS              -498    -249,180     +6    0         35,034  62,139 cells, 68.1%
top-route-9              c027876     GDS              -19     -80          +5    0         30,341  60,811 cells, 68.0%
top-route-10             68f41d4     global route     -22     -33          +4    0         n/m     60,829 cells, 68.0%
top-route-11             c027876     detailed route   -546    -213,028     -135  0         0       60,811 cells, 68.0%
top-route-12             f358ea5 +   global route     -394    -68,111      -287  0         n/m     64,845 cells
top-route-13             f358ea5     clock tree       -150    -29,871      +9    n/m       n/m     62,600 cells
top-route-14             676e139 +   tree repair      -83     -6,158       n/m   n/m       n/m     stopped in hold repair
top-place-19             4f561a5 +   placement        -15     -55          n/m   n/m       n/m     56,869 cells, 68%
top-place-20             4f561a5 +   placement        -23     -65          n/m   n/m       n/m     56,950 cells, 68%
top-route-15             4f561a5 +   global route     -377    -81,239      -117  0         n/m     65,317 cells
top-route-16             4f561a5 +   global route     -362    -222,623     -137  0         n/m     65,218 cells, no setup repair
top-route-17             4f561a5 +   clock tree       -370    -198,383     +13   n/m       n/m     as top-route-16
top-route-18             4f561a5 +   clock tree       -279    -115,655     +12   n/m       n/m     64,249 cells, no setup repair
top-place-21             4f561a5 +   placement        -24     -162         n/m   n/m       n/m     56,895 cells, 68%
top-route-20             4f561a5 +   global route     -441    -264,200     -167  0         n/m     no setup repair, trunk via column
top-route-21             4f561a5 +   global route     -303    -99,003      -115  0         n/m     no setup repair
top-place-22             4f561a5 +   placement        -16     -31          n/m   n/m       n/m     56,862 cells, trunk slots
top-route-22             4f561a5 +   global route     -289    -107,617     -68   0         n/m     no setup repair
top-route-23             4f561a5 +   global route     -180    -24,739      -53   0         n/m     tree -93, TNS -2,743
top-place-23             4f561a5 +   placement        -3      -4           n/m   n/m       n/m     56,875 cells
top-route-24             4f561a5 +   global route     -220    -21,260      -100  0         n/m     tree -80, TNS -4,500
top-place-24             4f561a5 +   placement        -5      -23          n/m   n/m       n/m     56,868 cells
top-route-25             4f561a5 +   global route     -20     -64          -40   0         n/m     sized at global route; tree -90
top-place-25             4f561a5 +   placement        -1      -1           n/m   n/m       n/m     59,222 cells
top-route-26             4f561a5 +   global route     -2      -2           -40   0         n/m     sized and hold at global route; tree -125
top-route-27             4f561a5 +   detailed route   -63     -2,165       -21   0         0       routed clean in 7 iterations
top-route-28             4f561a5 +   clock tree       -98     -1,659       +10   n/m       n/m     sink clusters of 12 within 30 um
top-route-29             4f561a5 +   global route     -32     -96          -16   0         n/m     leaf nets split; clock slew 51 ps
top-route-30             4f561a5 +   repair round     0       0            0     n/m       n/m     on top-route-27's route; not routed
top-place-26             64126e9     placement        -9      n/m          n/m   n/m       n/m     59,339 cells, 68%
top-route-31             64126e9 +   clock tree       -66     -8,676       +10   n/m       n/m     repair's own figures; 383 endpoints
top-route-32             64126e9 +   global route     -19     -31          -22   0         n/m     clock gates and registers moved later
top-route-33             64126e9 +   detailed route   -95     -5,645       -27   0         0       routed clean in 9 iterations; signoff timing
top-route-34             64126e9 +   repair round     0       0            +10   n/m       n/m     on top-route-33's route; route stopped (DRT-1231)
top-route-35             7769ce6     GDS              -103    -3,002       -38   0         0       the top of rtl-2; its repair round not routed
=======================  ==========  ===============  ======  ===========  ====  ========  ======  ========================

Runs top-place-2 to -5 stopped after global placement and repair, because
detailed placement failed (DPL-0036) until top-place-6; "round 3" marks
the RTL steps between 2f966e6 and 163c6c4, which the records describe.
The RTL of top-place-7 to -9 (marked *) is round 4, which stood on branch
top-round-4 and was not merged, because it placed worse. That branch was
lost with the machine it was on, and only its records remain. "round 5"
marks the uncommitted steps before 81540dc that the records of
top-place-11 and -12 describe. Slice rows from
slice-route-3 on are signoff's figures; hold is the worst of SS and FF.
slice-route-2 ran on 5732a30 with the tree settings that b798253 kept
(BUFx8 tree, BUFx6f leaves). top-route-1 gives setup and hold before
repair finished and reached no clock tree database. Rows marked + ran the
RTL of the commit given with the flow of the commit that added their
record.
top-route-3 to -6 give WNS, TNS and hold from their clock tree databases.
top-route-3's detailed route was killed for memory, and the DRC counts of
top-route-4 and -5 are those of their first routing pass (42,053 for
top-route-5 with padded cells), and top-route-6's that of its only pass.
top-route-6's routed timing (WNS -1,563 ps after one detailed pass) and
its sign-off and flat timing are in its record.
top-place-18 ran with a region for the final merge that was not committed.
slice-route-6 built the slice of slice-route-5 again on a new machine and gave the same
sign-off figures; its record is part of top-route-5.

Other runs that decided something: models-1 (Murphi, four rules changed),
bench-1 (first testbench runs on the RTL, three design bugs) and bench-2
(the resets race of the APB master, signoff's mutants at 27 of 30), and
bench-3 (control mutants, the sequence-wrap run, coverage in CI), and
bench-4 (directed cases for the mutant survivors at both levels, and the
bench check's time), bench-5 (the survivors of the draw after the reset
release flops), bench-6 (the directed cases moved to the pipeline of
round 5, and cases for the pairs' bound), bench-7 (the strip's
claimed-winner skip for top mutant 12, which took the top's draw to 28 of
30, and a timing check for the busy-context case) and bench-9 (rtl-9 at 29
of 30 and 20 of 20, survivor 24 argued, the bench's build and time against
the design's own 40 s, the power run's APB clock, and the workload's
missing results: 69% move slots and 26% continuing slots over six seeds),
bench-10 (appends across an enable after power-on and after a disable
of full rings, which spill on the current RTL and go on chip in every APB
phase tried with a ring configuration hold of 4 more cycles) and bench-12
(cases for top survivor 8 and slice survivor 27, which the slice's draw
now catches, the strip's two claims, and the spill of a first attempt at
the slice case, which the room rules allow) and bench-13 (T42 for bits 8
and 9 of the walker's span, and slice survivors 92 and 102 shown to change
the report pins only between reports) and bench-14 (T50, a core reset of a
tenant in spill state, which fails on a copy of the RTL whose spill flags
keep their value through the reset).
top-size-1 cut the top from 53,791 to 43,574 logic cells in signoff's size
check (ceiling 42,000) and placed three steps of that work, the last at
e8f0c21. top-timing-1 met the claims, slot view and retire pins, but the
strips' stage 8 set a worse WNS.
top-size-2 took the merged RTL of 80e4089 to 41,164 logic cells, under the
ceiling, at the specification's 28 request places.
rtl-check-1 traced signoff's rtl check failures on the synthesized top to
the flop names of unpacked arrays, which the synthesis hook now keeps (at
41,036 logic cells), and to twin and constant flops that the check does not
pair. With those flops taken out of a scratch copy of the RTL, every output,
register and macro input passed.
top-timing-2 placed 80e4089 (-690 ps) and moved the claims to stage 7 and
the orders to stages 9 and 10, which met the strips and the final merge and
left the grant loop worst.
top-route-8 placed the column at a target density of 0.50, built the tree
without setup repair, and cut the first pass's violations from 47,999 to
35,034, most of them still under the buses at the column's east edge; its
power and IR checks passed (200.3 mW at TT, 1.79% drop).
top-route-9 took the RTL of 4f561a5 to GDS with corner buffers for the
slice outputs into the column and M2 and M3 reserved in the column at
global routing. Setup repair after the tree converged (-19.3 ps), and the
first pass left 30,341 violations, most of them M2 end-of-line markers
over the column's cells. The slice's full sign-off on 5657ddc (the bench
of bench-12) gives SIGNOFF PASS.
throughput-1 moved the moves beside other slots on a branch that was not
merged: no slot is lost to a move, but the workload's seed gives 988.8,
since most continuing slots meet a slice with more than four live entries
of the list.
throughput-2 measured lists matched out of order with the order run on
the frozen RTL: 806.7 results per 1,000 cycles over seeds 1 to 4, and
1000.0 with every search taking the oldest entry; move slots take 72% of
the lost slots and continuing slots 26%.
rtl-1 mended six defects of the top's RTL after the freeze, each with a
case that fails on the frozen RTL, at 23dbe51: the workload gives 994.8 on
its seed and the order run 811.0, and the mended RTL has not been laid
out.
rtl-2 holds a disable until the tenant's granted work has left the slices,
so that firmware can give its rows to another tenant at once; T49 and
T45's new check fail on the RTL before it, the top has 41,723 logic cells,
and top-route-35 lays it out.
top-route-11's repair round mended its slews and reached -149.3 ps by
sizing on extracted parasitics, and was not routed. signoff's full run on
its clean route passed routing, DRC and LVS.
top-route-12 read the top's timing on global routing parasitics for the
first time (-393.9 ps and hold -287.2 ps, against -119.3 ps and +8.7 ps
after the tree), with a wire model measured on top-route-11's extraction;
its global routing ran with f358ea5's placement and tree and the
global routing repair of 078861f, but without that commit's clock layers.
top-route-13 gave every net between the column and a strip a corner
buffer (placed -83.3 ps, -150.3 ps after the tree), and its global route
with clock nets held to M6 and M7 did not clear its overflow and was
stopped.
top-route-14 modelled clock wires at M4 and repaired slew after the tree,
and its setup repair after the tree ended at -83.0 ps instead of
-148.0 ps on the same placement; its TNS is that of the repair's endpoint
sum.
top-route-27 routed top-route-26's global route clean in seven
iterations (5 h 8 min); before any repair after routing it reads -63.4 ps
at SS and hold -20.7 ps at FF, against -546.2 and -163.7 ps on
top-route-11. Its repair round's clock balance put one slice 252 ps late
and was stopped.
top-route-28 limited the tree builder's sink clusters to 12 within 30 um,
which left strip leaf nets up to 132 um long and the worst register clock
slew at 197.5 ps at SS; its WNS and TNS are from the last line of its setup
repair. top-route-29 split every leaf net longer than 40 um after the tree
builder, which took the worst register clock slew at SS on the tree's wire
model from 206.0 to 51.2 ps; at global routing it ended at -31.8 ps on a
clock gate enable and hold -16.4 ps, against -1.6 and -40.1 ps on
top-route-26.
top-route-30 ran the repair round after routing on top-route-27's route
with the trunk slot taps, the leaf split, port buffers, the scan pins'
slew and scan shift hold: on the unrepaired route's extraction it ended
at +0.2 ps and hold +0.5 ps, with 2,394 nets to route again; its WNS,
TNS and hold are those figures. The route of those nets read the routing
back with 1.2 million violations while the extraction ran in the round's
own session, and, with the extraction apart, stopped 51 minutes into its
first pass with DRT-1231 on an untouched pin, so the repaired top is not
routed. top-route-27's route with only the twelve taps added went to GDS
and through signoff's full run from the main checkout, which is open on
slack, clocks, electrical and goals and fails nothing.
top-route-32 took top-route-31's tree through global routing: sizing
alone stalled at -64.5 ps there, and with 156 clock gates' branches and
188 registers moved later by delay buffers at their clock pins before it
(``gate_skew.tcl``), the stage ended at -19.2 ps and hold -21.7 ps with
no overflow.
top-route-34 ran the repair round on top-route-33's route: on the
unrepaired route's extraction it reached +0.2 ps by sizing, hold +10.0 ps
and shift hold +10.0 ps, with 1,398 nets to route again. Their route
stopped twice with DRT-1231 on the test enable pins of scan flops that the
round had not touched, 80 and 93 minutes in; its WNS, TNS and hold are the
round's own figures.
top-route-35 laid out the top of rtl-2 from synthesis to GDS: -3.2 ps
placed with ideal clocks, -102.5 ps after the tree's repair, -38.4 ps and
hold -29.2 ps at global routing, and a detailed route clean after eight
passes in 3 h 52 min. Its row gives signoff's figures on the route,
before any repair after routing (hold at FF). Its repair round reached
+0.1 ps, hold +10.0 ps and shift hold +10.0 ps on the route's extraction,
with 1,747 nets to route again, and was not routed.
top-route-10 repaired setup at placement, which took the placed top from
-418.8 to +8.35 ps, and went on to global routing. top-route-11 routed
top-route-9's global route clean in six iterations, and its timing came
out as after the one pass (-546.2 ps), so the misses come from the long
wires and not from detours.
