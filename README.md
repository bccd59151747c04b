# Keta-MRP

Keta-MRP is the DPU's multi-tenant MPI tag-match partitioner. It holds 8,192
posted-receive and unexpected-message entries for 16 host tenants in eight
copies of one hardened match slice (`mrp_slice`, 1,024 entries in four
256x128 SRAMs each), and a top level (`keta_mrp`) that orders, schedules and
merges the searches, spills over-quota appends to host memory and holds the
registers. It is built in ASAP7 at 800 MHz.

<img src="doc/images/keta_mrp_routed.png" width="600" alt="routed keta_mrp: eight slices in two rows between the north and south strips, and the west column with a wide band of vertical wiring">

The mended top of run top-route-33, routed clean, without its power grid
(`flow/keta_mrp/picture.tcl` on `6_final.odb`, scaled to 1,200 pixels with
ImageMagick's `convert`): the slices stand in two rows between the north
and south strips, and the west column holds the rest of the top. The
column's short nets leave M2 and M3 for M4 and M5, which shows as the wide
band of vertical wiring over the column's cells. The placed top of run
top-place-19 is in `doc/images/keta_mrp_placed.png`, with the final merge's
dense block at the column's east edge, midway between the strips.

<img src="doc/images/mrp_slice_routed.png" width="300" alt="routed mrp_slice: four SRAMs along the south edge in two facing pairs, the logic above them and the pins on the north edge">

The routed slice of run slice-route-4, without its power grid
(slice-route-5 changed only its clock tree): the four SRAMs stand in two
facing pairs along the inner edge, the rings, contexts and report flops
fill the band under the pin edge, and the compare logic sits in the
channels between each pair. The placed slice is in
`doc/images/mrp_slice_placed.png` (run slice-place-1).

## Targets and measured figures

Figures come from the runs named, recorded in `runs/` with their commits.
The RTL is that of run rtl-2: the RTL frozen at 4f561a5 with the mends of
six defects found after the freeze (run rtl-1, at 64126e9) and the drain
at a disable (rtl-2), all of which change only the top (specification,
section RTL freeze). The top of rtl-2 has been taken through global
routing (top-route-35), and nothing after that has run. The top of 64126e9 has been taken through
placement, its clock tree, global routing and a clean detailed route
(top-place-26, top-route-31 to -33), and signoff's timing checks read it
at -94.8 ps setup and -27.0 ps hold (top-route-33); the route of its
repair round after routing stopped with DRT-1231 (top-route-34), and it
has not been signed off in a full run, so every other routed
and sign-off figure of the top below comes from the frozen RTL and is not
yet true of the mended top. The function figures (throughput, latency,
coverage, mutants, size) come from the RTL and testbench of rtl-2, by
signoff's function checks in CI on 7769ce6 and the order run (811.0, as
on rtl-1). CI passed on 7769ce6
in 13 minutes. The slice's RTL is
unchanged, and its layout figures are signoff's, from its full run on
889b0d1 with the mended top's bench, on the slice built again from this
checkout on a new machine (`make slice-final-abstract`, 3 h 10 min on
eight threads beside other runs): SIGNOFF PASS, with the same layout figures as
slice-route-6 and mutants 26 of 30 (`runs/signoff.csv`). The top's routed
and sign-off figures come from top-route-27, which routes the global route
of top-route-26 (the rebuilt clock tree) clean, and from signoff's full run
on that route with the trunk slot taps added (top-route-30, on a6f18a1),
which is open on slack, clocks, electrical and goals and fails nothing; its
figures are the top's row of
`runs/signoff.csv`. Older figures come from top-route-11, the clean route
of top-route-9's global route (the first routed top of the frozen RTL),
and signoff's full run on it. Its placed figures come from top-place-25,
and its tree and global routing figures from top-route-26 on that
placement, with the flow of the commit that adds its record; all use a
wire model measured on top-route-11. The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| throughput, `bench_requests_per_kcycle` | at least 1000 | for lists of up to 32 entries matched out of order, 811.0 over seeds 1 to 4 of the order run, whose searches take a random entry of their list (793.7 to 838.1; 1000.0 when every search takes the oldest entry) (missed); on the workload, whose targeted searches mostly take the oldest entry, 994.8 on its seed and 972.6 over six seeds | testbench runs order (`make bench-order`) and workload, rtl-1; throughput-2 on the frozen RTL (806.7) |
| latency, `bench_latency_cycles` | at most 12 | 11 | testbench run latency |
| slice timing at SS, 1.25 ns | met | setup +71.9 ps, hold +6.5 ps | slice sign-off on 889b0d1 |
| top placed timing at SS, 1.25 ns | WNS about -60 ps or better | WNS -1.1 ps, TNS -1.1 ps, ideal clocks, with the wire model measured on the routed top, the gate enables repaired against a gate clock 80 ps early and repeaters at most 100 um apart (met); on the mended RTL -9.3 ps, 59,339 cells (top-place-26, a placement trial); -83.3 ps before the final merge and the strips had placement regions (top-route-13) | top-place-25, top-place-26 |
| top timing after the clock tree at SS | met | WNS -124.5 ps, from `u_slice7`'s outputs along the south strip into the column; register paths +0.2 ps; TNS -1,476.3 ps; hold +19.4 ps at SS and +9.9 ps at FF, with the measured wire model (missed); on the old tree -352.4 ps and TNS -32,355.6 ps (top-route-15); on the mended RTL -66.0 ps, TNS -8,676 ps and hold +10.0 ps by the repair's own last lines (top-route-31) | top-route-26, top-route-31 |
| top timing at global routing at SS | met | on the mended RTL, with clock gates' branches and registers moved later before the sizing, WNS -19.2 ps, TNS -30.9 ps, hold -21.7 ps (TNS -123.4 ps), no overflow (missed; top-route-32); sizing alone stalled at -64.5 ps there; on the frozen RTL after sizing and hold repair on the router's parasitics WNS -1.6 ps, TNS -1.6 ps, hold -40.1 ps (TNS -63.4 ps) on one path in strip merge 0 (missed); before that repair -121.0 ps, TNS -14,670 ps, hold -101.2 ps; with leaf nets split (top-route-29) -31.8 ps on a clock gate enable and hold -16.4 ps; on the old tree -377.4 ps, hold -116.9 ps (top-route-15) | top-route-32, top-route-26 |
| top routed timing | met | on the mended RTL, by signoff's timing checks before any repair after routing, setup -94.8 ps at SS (308 endpoints, TNS -5,645 ps, the grant loop from `at_quota`), hold -27.0 ps at SS and -27.8 ps at FF on scan inputs behind moved branches, shift hold -47.0 ps from `scan_in[16]`, 551 slew pins over at SS (missed; top-route-33); on the frozen RTL WNS -63.4 ps (TNS -2,165 ps) at SS, +210.9 ps at FF, hold +0.5 ps at SS and -20.7 ps at FF, before any repair after routing (missed); the repair round after routing reaches +0.2 ps, hold +0.5 ps and shift hold +10.0 ps on the unrepaired route's extraction, with 2,394 nets not yet routed (top-route-30); on the old tree -546.2 ps and hold -163.7 ps (top-route-11) | top-route-33, top-route-27, top-route-30 |
| top routing | M2 to M7, clean | on the mended RTL detailed router clean after nine iterations (4 h 16 min at twelve threads, 40.2 GB), with no antenna violation, and signoff's routing check passes (top-route-33); on the frozen RTL clean after seven iterations on the new tree (5 h 8 min, 37.0 GB, top-route-27), and after six on the old (3 h 52 min, 39.8 GB); on the old, signoff's routing (0 violations, 0 opens, 0 shorts), DRC (0 judged markers on its sample of 533 of 2,665 windows) and LVS by tracing (0 shorts, 0 opens) pass | top-route-11 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN on the new tree's clean route with the trunk slot taps: 25 checks passed, none failed; slack, clocks, electrical and goals open (`signoff/pending`); placement, LVS, levels, routing and DRC pass | top-route-30 |
| slice size | about 22,000 cells | 30,948 at synthesis, 31,712 routed | slice-route-6 |
| top size | sign-off ceiling of 42,000 logic cells | 41,723 logic cells, 45,041 mapped, with the slices boxed (rtl-2); 41,804 on 64126e9 (rtl-1); 41,806 on the frozen RTL | signoff's size check on the flow's synthesis (rtl-2, rtl-1); 4f561a5, top-route-9 |
| slice starting utilization | 53% | 53.1% (54.5% routed) | slice-route-6 |
| die outline and aspect ratio | 1.6 | 648.216 x 405.14 um, 1.60 | top-route-9 |
| slice outline | | 130.896 x 158.49 um | slice-route-6 |
| channels between slices | at most 12 um | 6 um | top-route-9 |
| SLVT share | at most 28% a level | slice 16.2% routed; top 9.4% after the tree and routed | slice-route-6, top-route-9 |
| static IR drop | slice 0.9%, top 2.0% | slice 0.33%; top 1.79% (VSS) and 1.36% (VDD) at the bump feed points | slice sign-off on 889b0d1, top-route-9 |
| clock slew | at most 60 ps | slice 42.8 ps at TT; on the mended top's route signoff's clocks check passes every item, clock slew among them (met; top-route-33); on the frozen top 357.4 ps at TT on the new tree's clean route, 95 of 12,762 pins over, from the builder's strip leaf nets (missed; top-route-27, and top-route-30 with the slot taps); with leaf nets over 40 um split, 51.2 ps at SS on the tree's wire model (top-route-29, not routed) | slice-route-6, top-route-33, top-route-30, top-route-29 |
| slice routing, DRC, LVS | M2 to M6, clean | clean | slice sign-off on 889b0d1 |
| power on the workload at TT | | slice 23.3 mW; top 201.1 mW with the eight slices (frozen RTL) | slice sign-off on 889b0d1, top-route-30 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | signoff's function checks in CI on 7769ce6 (rtl-2) |
| mutants | 85% of all, 70% of control | top 29 of 30 and 20 of 20; slice 26 of 30 and 18 of 20 | signoff's function checks in CI on 7769ce6 (rtl-2); bench-13 |
| flat timing, slice budgets in context | met at SS and FF in every mode | on the mended RTL's route, func SS only: WNS -94.8 ps, hold -27.0 ps, slice input budgets missed by up to 635.5 ps and 9,023 slice registers outside the 30 ps window (missed; top-route-33); on the frozen RTL func SS WNS -546.2 ps, hold -183.8 ps worst (shift SS), slice input budgets missed by up to 775.0 ps and 18,168 slice registers outside the 30 ps window (missed) | `make flat-timing` on top-route-33 (func SS) and top-route-11 |

## Status

Closed:

- Specification, interface and design review table (`doc/`), with the
  findings R1 to R12 and the five cases of the second review (S1 to S5).
- Murphi models of the request protocol and the search pipeline
  (`make model`), clean at the smallest colliding size; four rules of the
  plan changed from their counterexamples (run models-1). They were run
  again on the pipeline of top-timing-2 without errors. The protocol model
  has the busy rule and the refused clear's hold of rtl-1, with the
  invariant that a tenant with nothing waiting finds a place, which its bad
  case breaks (`make model-protocol-bad`), and `make model` passes on it
  (models-2).
- Transaction-level reference model with its vectors and unit tests.
- Full RTL at full size: eight slices of 1,024 entries with four SRAMs each,
  SEARCH_CONTEXTS 12, the top and the register block with its APB crossing.
  The top is under its logic-cell ceiling at the specification's 28
  request places (top-size-2, 41,806 logic cells at 4f561a5).
- Self-checking testbench of twelve runs, all passing (`make bench`), and
  the sequence-wrap run of R8 on its own (`make bench-long`, about 90
  minutes; it passed in run bench-3). A tenant enabled under traffic has
  its own case (T37, bench-10), and the late squash, the walker passing
  two positions, the strip's two claims and the turnover of full rings
  have theirs (T38 to T41, bench-12). T42 covers bits 8 and 9 of the
  walker's new span (bench-13). T43 to T47 cover the mends of rtl-1, and
  each fails on the frozen RTL. T49 covers the mend of rtl-2 and fails on
  the RTL before it, as does T45's check that a disable ends only after
  the searches granted before it. T48 covers the pair's bound when both
  candidates of a slice are claimed in the strip and another pair's entry
  is taken, for mutant 12 of the mended RTL's draw (rtl-1).
- The mends of rtl-1, each with its case: appends held behind a stalled
  spill stream or a clear's hold no longer close `req_ready` to other
  tenants, since a busy rule keeps the requests beyond each tenant's first
  to 12 of the 28 places (T43, T31); a refused SPILL_CLEAR holds its tenant
  until the next clear, so firmware ends spill state in two writes at any
  append rate (T44, interface, Registers); a SPILL read takes state and
  count from one moment (T46); and the running core takes the APB reset
  through one flop on `clk`, with the pin bounded at one `clk` period in
  the func constraints (`make apb-reset-check`, with its bad case, in CI).
- The mend of rtl-2: a disable completes only once the tenant's granted
  searches, their reissues and its open move have ended and left the
  slices, so firmware can give its rows to another tenant at once and
  their new entries are never cleared or read by the disabled tenant's
  work (T49, T45, T47; interface, Registers).
- The order run (`make bench-order`) measures throughput for lists matched
  out of order, outside the twelve runs (throughput-2, rtl-1).
- The slice's full sign-off on the frozen RTL and the bench of bench-12
  gives SIGNOFF PASS (5657ddc), and so does its full run on 889b0d1 with
  the mended top's bench, on the slice built again from this checkout
  (`runs/signoff.csv`).
- Constraints for func and shift at both levels. The slice's port budgets
  are one set for all instances, and in shift they leave the top 1 ns of
  wire between its scan ports and the slice pins.
- The slice from RTL to GDS (`make slice-final`, about 115 minutes on eight
  threads), with its clock gates placed at their flops, strong ring gates,
  the SRAMs on the register tree, two restitched chains with buffered
  `scan_out`, and its LEF and Liberty for SS, TT and FF, each written in a
  session of its own (`make slice-final-abstract`).
- RTL freeze at 4f561a5, with the die outline of top-route-9,
  648.216 x 405.14 um, and the mends of rtl-1 after it (specification,
  section RTL freeze).
- The top through placement, clock tree, routing and GDS (`make top-final`),
  with a reset release flop for every core unit and slice, its own chains
  stitched again after the tree, a clock trunk from the south pin up the
  middle seam to both strips and every slice, balanced on the routed
  slice's insertion delay, and delay buffers for output registers behind
  small clock gates. Slice outputs into the column get a buffer at the
  column's corner, and the column keeps part of M2 and M3 free at global
  routing. On the frozen RTL setup repair after the tree reaches -19.3 ps
  (top-route-9), and equiv, gate simulation, rtl, crossings and macros
  pass on the routed top.
- signoff's rtl check passes on the synthesized top of 4f561a5: the
  synthesis hook keeps the flop names of unpacked arrays, and the RTL no
  longer holds twin or constant flops that the check cannot pair
  (rtl-check-1).
- signoff's power and IR checks pass on the routed top of the frozen RTL,
  with the workload clocking `apb_clk` at its signed-off 10 ns and bump
  feed points that all land on an M9 strap (top-route-9).
- `make handoff` collects the hand-off views and fails while any is
  missing. It collected those of top-route-9 and its routed slice (GDS,
  netlists, SPEF of both levels, slice LEF and Liberty, SDC by mode), which
  are not signed off. `make signoff` builds both levels to GDS, runs signoff at each
  level and then the project's own checks.
- Placed timing of the top within its target on the wire model measured
  against extraction: -1.1 ps, TNS -1.1 ps (top-place-25). The final
  merge and each strip have a placement region for global placement, so
  the merge's one-cycle pick stays in a 60 x 48 um region midway between
  the strips and no strip cell is pulled across the slice array; the
  detailed placement hook removes the regions again (top-place-19). Nets
  from strip to strip, such as the north slices' scan pins, run by the
  column's corners, and none crosses the slice array (top-place-20). The
  slices' tie cells and reset release flops stand in the strips by their
  pins (top-place-21, -24). The repair at placement times the clock gates'
  enables against a gate clock 80 ps early, as the tree gives it
  (top-place-23), and slew repair keeps repeaters at most 100 um apart
  (top-place-25).
- The top's clock tree rebuilt around what its runs measured (top-route-20
  to -25). Clock gates are split by location to at most 16 registers within
  50 um, the tree builder clusters the gates' clock pins ten within 50 um,
  and each strip's tree is built apart on a clock of its own, so that the
  builder no longer pads the column to the strips: the column's tree went
  from 1,135 to 645 ps, and the top's registers' mean arrival from 1,104.5
  to about 775 ps. The trunk climbs the middle seam through four repeaters
  in row slots left there for them (`trunk_slots.tcl`, held by the
  floorplan check with its bad case), and each half strip has a repeater
  halfway: the north tap's slew after the tree went from 825 to 43 ps at
  SS. Clock nets route on M4 to M7, as the tree's wire model assumes. The
  tree stage with setup repair takes 46 minutes instead of 81, and ends
  with every register path met and TNS -1.5 ns instead of -32.4 ns
  (top-route-26 against top-route-15).
- The trunk's slot rows in the middle seam get a tap cell each, at the
  floorplan or on a routed top (`slot_taps.tcl`, `make top-route-taps`):
  with them signoff's placement and LVS checks pass on top-route-27's route
  (top-route-30), where both had failed on the slots' untapped wells.
- Leaf nets of the top's tree that span more than 40 um are split after the
  tree builder, each group on a copy of the leaf buffer at its centre
  (`clock_leaves.tcl`): the builder's own clustering left strip leaf nets
  up to 190 um long, and limits on it only shortened them to 132 um
  (top-route-28). The worst register clock slew at SS on the tree's wire
  model fell from 206.0 to 51.2 ps (top-route-29).
- Setup repair by sizing, and hold repair, on the router's parasitics at
  global routing, with the resized and cloned cells legalized and routed
  again: the global route of top-route-26 went from -121.0 ps, TNS
  -14,670 ps and hold -101.2 ps to -1.6 ps, TNS -1.6 ps and hold -40.1 ps
  on one path, in 58 minutes.
- Clock gates' branches and single registers moved later at global
  routing, before its sizing (`gate_skew.tcl`): a gate whose enable or
  gated inputs miss setup, or a register whose input misses, gets delay
  buffers at its clock pin, as far as the paths that it launches keep 60
  ps and at most 150 ps, except on budgeted port paths. On the mended
  top's tree, sizing alone stalled at -64.5 ps with 102 endpoints; with 156
  gates and 188 registers moved (868 buffers) it started from 68 endpoints
  instead of 713 and reached -1.3 ps, and the stage ended at -19.2 ps and
  hold -21.7 ps after its hold repair and legalization (top-route-32).
- Flat timing across both levels with the in-context check of the slice
  budgets (`make flat-timing`, or `make flat-trial` on placed netlists
  without parasitics), a clock latency report, and the floorplan, pin and
  SLVT checks of both levels (`make slice-check`, `make top-check`,
  `make top-targets`). Each of these checks fails on its bad case.
- Scan shift simulation through every chain of both levels at 10 ns in
  shift mode (`make scan-sim-slice`, `make scan-sim-top`, which passes on
  the routed top of top-route-9 with its 21 chains), and a
  four-state reset run in Icarus on the RTL (`make four-state`). Each has
  its bad case.
- The flows decide by file dates, so every flow run first saves the
  checkout's content hashes and dates into `build/`, and `make
  checkout-restore` gives a checkout laid anew the saved dates of its
  unchanged files: a kept build folder is then redone only from the
  stages whose inputs changed (`tests/flow`, in CI, with a changed file
  as its bad case).
- CI (`make ci`, about 20 minutes on this machine): lock, model tests, the flow tools' tests,
  the APB reset check with its bad case, `signoff run --only lock,design,bench,coverage,mutants`, the slice flow
  through global placement with `signoff run --early` and the floorplan
  check (with its bad case), and the top's synthesis with `signoff run
  --early` and its floorplan check's bad case, the independent steps side
  by side.

Open:

- The top of rtl-2 is placed, has its clock tree and is globally routed
  with no overflow (top-route-35: -3.2 ps and TNS -12.1 ps at SS with
  ideal clocks, 59,472 cells, 68% utilization, floorplan and scan check
  pass). At global routing it misses setup by 38.4 ps (TNS -504.5 ps) at
  the end of the grant loop into `u_move_control.move_open`, and hold by
  29.2 ps (TNS -2,458.6 ps), most of it from legalizing the cells moved off
  the slice array after the hold repair. It has not been routed in
  detail or signed off, so no routed figure here is true of it. Its slice is unchanged.
- The mended top of rtl-1 is routed but not signed off. Its slice is
  unchanged and was built again and signed off (SIGNOFF PASS on 889b0d1).
  The top has been placed, given its clock tree, globally routed and routed
  clean (top-place-26: -9.3 ps at SS with ideal clocks; top-route-31: -66.0
  ps after the tree's repair; top-route-32: -19.2 ps and hold -21.7 ps at
  global routing; top-route-33: no violation after nine iterations), but
  signoff's timing checks read setup -94.8 ps at SS (308 endpoints), hold
  -27.0 ps in func and -47.0 ps in shift, and 551 slew pins over at SS.
  Its repair round after routing (top-route-34) reached +0.2 ps by sizing
  and hold +10.0 ps on the unrepaired route's extraction, with 1,398 nets
  to route again, but their route stopped twice with DRT-1231 on the test
  enable pins of scan flops that the round had not touched, 80 and 93
  minutes in, so the repaired top was not routed. Why the router finds no
  access point there in an incremental route, while the full route is
  clean, was not found. signoff's full run has not run on it. Flat
  timing's func SS session on top-route-33's route read setup -94.8 ps
  and hold -27.0 ps, as signoff does, the slices' input budgets missed by
  up to 635.5 ps and output budgets by up to 386.7 ps, and 9,023 slice
  registers on port paths outside the 30 ps window. Its other three
  sessions were stopped with the machine. Every other routed figure and
  sign-off verdict here is that of the frozen RTL. The moves of `gate_skew.tcl` run only at global routing, not in the
  tree stage's own repair, and the repair round after routing does not run
  them. The scripts
  of the repair round after routing (`make top-route-repair`,
  `make top-route-taps`) ran on top-route-27's route of the frozen RTL at
  c582e85, and stay in the tree for the next routed top.
- The testbench's twelve runs took 51 to 59 s inside signoff on this
  machine while a detailed route ran beside them, against the 40 s that
  the bench rules ask (rtl-1).
- T46 catches the torn SPILL read at one offset of the APB phase, which
  depends on the present crossing and pipeline. T49 meets the race of
  rtl-2 only with the runs' 2.2 ns APB clock; at 10 ns the enable
  completes after the slot that it needs. The Murphi protocol model has
  no property that fails without the clear's hold, and no enables, so the
  drain at a disable is only in the testbench (models-2, rtl-2).
- A disable under load holds the APB bus until the tenant's searches in
  flight and their reissues have ended: about 4,000 `clk` cycles behind a
  search of a 256-row list that shares the slots evenly with 15 other
  tenants (rtl-2).
- The routed top of the frozen RTL is not repaired or signed off. top-route-27 routed
  top-route-26's global route clean in seven iterations (5 h 8 min), with
  no antenna violation. Before any repair after routing it reads -63.4 ps
  at SS (strip merge 3 into the final merge, and `u_slice5` into strip
  merge 2) and hold -20.7 ps at FF on the strip merge 0 path that global
  routing could not mend; the slices' registers are clocked 14 to 84 ps
  before the top's mean. The repair round after routing (`make
  top-route-repair`) now also places the trunk slot taps, splits leaf
  clock nets over 40 um, buffers the input ports that reached logic
  directly, repairs the scan pins' slew with their case lifted and repairs
  hold in scan shift (d011eb6). On top-route-27's route it reached setup
  +0.2 ps by sizing, hold +0.5 ps and shift hold +10.0 ps on the unrepaired
  route's extraction, with 2,394 nets to route again (top-route-30). Their
  detailed route first read the routed wires back with 1.2 million
  violations, because the round had extracted the database in its own
  session; the extraction now runs in a session of its own (8694479). With
  it the route ran as expected but stopped 51 minutes into its first pass
  with DRT-1231 (no access point) on a test enable pin whose net the round
  had not touched, and again on that pin with the untouched nets' route
  guides cleared, so the repaired top is not routed. That route held
  33 GB and went at about 1.7 times the full route's pace, so routing the
  changed nets takes hours and the machine to itself. signoff's full run on
  top-route-27's route with the slot taps (top-route-30) is open on slack,
  clocks, electrical and goals and fails nothing: placement, LVS, levels,
  routing and DRC pass. top-route-11, the old tree's clean route, read
  -546.2 ps and hold -163.7 ps.
- Timing at global routing misses on the mended top (top-route-32): setup
  by 19.2 ps on `u_slice1`'s outputs into strip merge 0 and on the grant
  loop (`at_quota[4]` to `free_any`, -10.1 ps), both after the
  legalization that follows the hold repair, and hold by 21.7 ps on scan
  inputs of the request buffer and the tenant state, whose flops the moves
  put later. Its hold repair took 43 minutes and 1,410 iterations. From
  the 30th to the 1,210th its worst endpoint stayed one scan input at
  -63.6 ps while the hold TNS fell from -9,580 to -1,221 ps, so the time
  went to the other endpoints. It ended at -21.2 ps with RSZ-0064, and
  why that pin waited so long was not found. On the frozen RTL timing at global routing missed
  narrowly on the new tree (top-route-26): setup by 1.6 ps, and hold by 40.1 ps on one path inside
  strip merge 0 (`even_search` to `held_index[12]`), which the hold repair
  there could not mend: both flops hang on one leaf net 190 um long, with
  163 ps of skew between them. With leaf nets split (top-route-29) hold
  misses by 16.4 ps on a slice output into strip merge 1, and setup by
  31.8 ps on clock gate enables, led by the grant loop's ring gate, whose
  cause on the router's parasitics was not found. After the tree the far
  slices' outputs into move control still miss (-124.5 ps), since one piece
  of `u_slice7`'s net stays 456 ps long under the wire length limit; repair
  at global routing brought them to -1.6 ps. The step that moves cells off
  the slice array moved about 600 cells after that hold repair, most of them
  its new buffers.
- Slew at global routing: 404 pins exceed Liberty's 320 ps on the router's
  parasitics of top-route-26, though slew is repaired on placement
  estimates there; a second pass on the router's parasitics was on pace to
  take an hour and was stopped (top-route-29). The split clock gates' test
  enables saw up to 1,467 ps, since they joined one leaf of the scan
  enable's tree; that tree is now built after the split (8d85e4e), which no
  run has yet, and the repair round after routing repairs those nets with
  the scan pins' case lifted (top-route-30, not routed).
- Clock slew: on the mended top's route, whose tree splits leaf nets over
  40 um after the builder (`clock_leaves.tcl`), signoff's clocks check
  passes (top-route-33), where the frozen top's route, without the split,
  had 357.4 ps at TT. The trunk's own buffers saw up to 95.2 ps at their
  inputs (top-route-25), which the limit does not cover but which widens
  the spread of arrivals; this was not read on the mended route.
- On top-place-23's placement the tree builder left one split clock gate's
  clock pin without a net. The tree stage now joins such a pin to the
  nearest leaf net of `clk` (top-route-24), so that gate's registers are
  clocked off the gates' tree and not balanced with them; why the builder
  left it out is not known. The tree builder cloned three winner clock
  gates in top-route-9 to -12 and left the clones' enables on the original
  gates' nets; slew is repaired once more after the tree (e1b8049).
  top-route-15's tree cloned none, and the trees since were not checked for
  clones.
- Nets that cross the slice array have no rows for repeaters: the seams
  between slices have none, and repeaters placed over a slice are moved to
  the array's edge. The worst routed slew (2.3 ns) is on `scan_in[5]`,
  from its south pin to a chain that starts in the north strip, routed
  straight across the array on M7 (top-route-11). Since top-place-20 such
  nets run by the column's corners, and its placement has none across the
  array; no routed top has shown that yet.
- The clock trunk is balanced on placement parasitics. On the routed top
  the slices' registers run 37 to 118 ps ahead of the top's mean, so 18,168
  slice registers on port paths lie outside the 30 ps window in flat
  timing, and the slice budgets are missed in context (top-route-9). The
  repair round balances the trunk again on extracted parasitics, which on
  top-route-11 put the slices at 1,018 to 1,041 ps against the column's
  1,019 ps.
- The top's full sign-off on top-route-11 fails on slack, clocks,
  electrical and goals (see `signoff/pending`). Its DRC ran on signoff's
  sample of 533 of the die's 2,665 windows, and 315,825 markers of 19 rules
  that stock blocks also break were not judged.
- Mutants that survive: at the top, 23 of the mended RTL's draw, which is
  survivor 24 of the frozen RTL's draw (`u_reset_release.rst_out_n[15]`
  stuck at 1, slice 2's reset release held inactive, argued in bench-9);
  in the slice, 1, 14, 17 and 28 (argued in
  bench-4 and bench-5 to be invisible at the ports) and the control
  mutants 92 and 102, which change ``rpt_more`` and ``rpt_stale`` only
  between reports, where the strip merge does not read them (bench-13).
- Throughput for lists of up to 32 entries matched out of order is 811.0
  results per 1,000 cycles over seeds 1 to 4 of the order run (793.7 to
  838.1, rtl-1), against the goal of 1000, and 1000.0 when every search
  takes the oldest entry. About one slot in five writes no result there:
  move reads and writes take 72% of the lost slots and continuing slots
  26% (throughput-2, on the frozen RTL). On the workload, whose targeted
  searches mostly take the oldest entry, the figure is 994.8 on its seed
  and 972.6 over six seeds (rtl-1). Move slots (two a move) took 69% of
  the workload's missing results and continuing slots of lists that span
  rows 26% (bench-9). Run throughput-1 moved the moves beside other slots
  (branch `throughput-1`, not merged): no slot is lost to a move any more
  and six seeds give 988.5, but the workload's seed falls to 988.8, because
  matches out of order leave five or more live entries of a list in one
  slice, which one row a slot cannot serve in one slot. Appends go to
  slice n mod 8 of the list's count, so this part of the loss stays
  whatever the moves do.
- signoff's bench runs took 34 s in CI on 2b29e1f and 43 s in CI on
  c027876, both beside an eight-thread detailed route, against 40 s; the item
  itself takes about 50 s, most of it the design's own Verilator build
  (bench-9, bench-12). T42 adds 9 us to the runs' 153 us of simulated
  time (bench-13).
- The top's size margin is small: 41,723 logic cells against 42,000 on
  the RTL of rtl-2, and 41,804 on that of rtl-1 after the strip merge's
  bound read was rewritten to save 360 cells (2bab7b0, proved equal).
  ABC's mapping of the merge logic has moved by up to 300 cells between
  syntheses.
- The four-state run reads the RTL, where Icarus takes an unknown `if`
  condition as false, and a gate-level four-state run is not done. The
  testbench uses the kit's sequential cell models in Verilator, which the
  scan work found to update like blocking logic; whether that touches a
  testbench run is not checked.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, read `signoff help`; only its verdict SIGNOFF PASS
counts as signed off), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and Rumur (Debian package `rumur`) for the models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model unit tests, the flow tools' tests, the APB reset check with its bad case, `signoff run --only lock,design,bench,coverage,mutants`, the slice flow through global placement with its early sign-off and floorplan check, the top's synthesis with its early sign-off and floorplan check's bad case |
| `make bench` | every testbench run with Verilator, into build/tb |
| `make bench-order` | the order run for seeds 1 to 4, lists matched out of order (about 20 s a seed; `TB_ARGS=+oldest` has every search take the oldest entry) |
| `make apb-reset-check`, `make apb-reset-check-bad` | the APB reset in the running core, by Yosys on the RTL and the func constraints, and the check's bad case (about 5 s each) |
| `make model` | the Murphi models of the request protocol and the search pipeline, and the protocol model's bad case (outside CI, about ten minutes) |
| `make cases` | regenerates the vectors in tests/cases from the reference model |
| `make slice-place`, `make slice-abstract` | the slice through placement, and its LEF and Liberty |
| `make slice-final`, `make slice-final-abstract` | the slice through clock tree, routing and GDS, and its views from the routed database |
| `make slice-eco` | hold, slew and clock slew repair on the routed slice (its routing step does not converge yet) |
| `make top-place`, `make top-timing` | the top through placement on the slice abstract, and its timing at both corners |
| `make top-final`, `make top-report` | the top through clock tree, routing and GDS, and a stage's report a corner at a time |
| `make top-route-repair` | a repair round on the routed top: its extraction in a session of its own, the trunk slot taps, leaf clock nets over 40 um split, port buffers, the clock balanced again, then slew (scan pins included), sizing, hold and scan shift hold repair on the extracted parasitics, and the changed nets routed again |
| `make top-route-taps` | the trunk slot rows' taps on a routed top whose floorplan had none |
| `make handoff`, `make signoff` | the hand-off views, and both levels from a clean checkout to sign-off |
| `make bench-long` | the sequence-wrap run, about 90 minutes |
| `make flat-timing`, `make flat-trial` | flat timing of both levels with every slice in context, with parasitics or as a placement trial |
| `make top-targets` | the top's SLVT share and the slice pins of every instance |
| `make scan-sim-slice`, `make scan-sim-top`, `make four-state` | scan shift through every chain, and the four-state reset run |
| `make checkout-restore`, `make checkout-check` | after a checkout is laid anew over a kept `build/`, give every file whose content is unchanged the date that the last flow run saw, so that only stages with changed inputs run again; list what changed (`flow/checkout_times.py`; each flow run saves the state first) |

`build/` holds every generated file and is never committed. CI is `bash .ci/run`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model, the vector generator and the Murphi models |
| `tests/` | vectors (`tests/cases`, generated) and the model's unit tests |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow library, per-block setup, floorplan, power grid and clock scripts, and the floorplan checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
