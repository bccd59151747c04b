# Keta-MRP

Keta-MRP is the DPU's multi-tenant MPI tag-match partitioner. It holds 8,192
posted-receive and unexpected-message entries for 16 host tenants in eight
copies of one hardened match slice (`mrp_slice`, 1,024 entries in four
256x128 SRAMs each), and a top level (`keta_mrp`) that orders, schedules and
merges the searches, spills over-quota appends to host memory and holds the
registers. It is built in ASAP7 at 800 MHz.

<img src="doc/images/keta_mrp_routed.png" width="600" alt="routed keta_mrp: eight slices in two rows between the north and south strips, and the west column with a wide band of vertical wiring">

The top of rtl-2, run top-route-35, routed clean, without its power grid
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
The RTL is that of run rtl-2 (7769ce6): the RTL frozen at 4f561a5 with the
mends of six defects found after the freeze (rtl-1, at 64126e9) and the
drain at a disable (rtl-2), all of which change only the top
(specification, section RTL freeze). Its function figures (throughput,
latency, coverage, mutants, size) come from signoff's function checks in
CI on 7769ce6 and from the order run. CI passed on 7769ce6 in 13 minutes,
on 31fe952 in 21 minutes beside a scan simulation build, and on a8cea9e,
whose bench adds case T50 to the resets run, in 19 minutes (bench-14),
each with the same function figures; the commits after a8cea9e change only
the README and the run records.
The slice's RTL and layout are unchanged since its build on 889b0d1, and
its figures are those of signoff's full run with the bench of rtl-2, from
this checkout on 3d3f770: SIGNOFF PASS (top-route-35, `runs/signoff.csv`).
The top of rtl-2 is laid out once, from synthesis to GDS, in run
top-route-35 (flow of 9684ffc, unchanged for the route in 971a77c), and
its routed figures are those of signoff's full run on that GDS from this
checkout on 971a77c (SIGNOFF FAIL on clock slew, with slack, electrical
and goals open; the top's row of `runs/signoff.csv`) and of flat timing
on that run's netlists and parasitics. No repair after routing has been
routed on it. The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| throughput, `bench_requests_per_kcycle` | at least 1000 | for lists of up to 32 entries matched out of order, 811.0 over seeds 1 to 4 of the order run, whose searches take a random entry of their list (793.7 to 838.1; 1000.0 when every search takes the oldest entry) (missed); on the workload, whose targeted searches mostly take the oldest entry, 994.8 on its seed and 972.6 over six seeds | testbench runs order (`make bench-order`) and workload, rtl-1 and rtl-2 |
| latency, `bench_latency_cycles` | at most 12 | 11 | testbench run latency, rtl-2 |
| slice timing at SS, 1.25 ns | met | setup +71.9 ps, hold +6.5 ps | slice sign-off, top-route-35 |
| top placed timing at SS, 1.25 ns | WNS about -60 ps or better | WNS -3.2 ps, TNS -12.1 ps, ideal clocks, with the wire model measured on a routed top; 59,472 cells at 68% (met) | top-route-35 |
| top timing after the clock tree at SS | met | WNS -102.5 ps, TNS -17,994 ps, 628 endpoints, by the tree repair's own last lines; hold +10.0 ps (missed) | top-route-35 |
| top timing at global routing at SS | met | WNS -38.4 ps, TNS -504.5 ps, on the grant loop into `u_move_control.move_open`; hold -29.2 ps, TNS -2,458.6 ps; no overflow (missed) | top-route-35 |
| top routed timing | met | by signoff, before any repair after routing: setup -102.9 ps at SS (180 of 28,007 endpoints, TNS -3,002 ps, the grant loop from `u_tenant_state.at_quota[14]` into `u_move_control.move_open`); hold met at SS, -9.2 ps at TT and -37.6 ps at FF (`u_slice4` into strip merge 2); shift hold -75.2 ps at SS from `scan_in[16]`; 575 slew pins over at SS, 60 at TT, 20 at FF, and one capacitance pin (missed) | top-route-35 |
| top routing | M2 to M7, clean | detailed router clean after eight passes (3 h 52 min at twelve threads, 39.1 GB), no antenna violation; signoff's routing check passes, and so do its DRC (0 judged markers on its sample of 533 of the die's 2,665 windows) and LVS by tracing | top-route-35 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL before any repair after routing: 25 checks passed; clocks failed (three register clock pins at 145.4 ps, not on the pending list at the run); slack, electrical and goals open (`signoff/pending`); placement, LVS, levels, routing, DRC, power and IR pass | top-route-35 |
| slice size | about 22,000 cells | 30,948 at synthesis, 31,712 routed | slice-route-6 |
| top size | sign-off ceiling of 42,000 logic cells | 41,723 logic cells, 45,041 mapped, with the slices boxed | signoff's size check on the flow's synthesis (rtl-2) |
| slice starting utilization | 53% | 53.1% (54.5% routed) | slice-route-6 |
| die outline and aspect ratio | 1.6 | 648.216 x 405.14 um, 1.60 | top-route-35 (the outline fixed at top-route-9) |
| slice outline | | 130.896 x 158.49 um | slice-route-6 |
| channels between slices | at most 12 um | 6 um | top-route-35 |
| SLVT share | at most 28% a level | slice 16.2% routed; top 8.6% placed | slice-route-6, top-route-35 |
| static IR drop | slice 0.9%, top 2.0% | slice 0.33%; top 1.79% (VSS) and 1.36% (VDD) at the bump feed points | slice sign-off and top-route-35 |
| clock slew | at most 60 ps | slice 42.8 ps at TT; top 145.4 ps at TT on three strip merge registers behind a slew repair buffer 94.5 um from them, the other 12,797 register clock pins within the limit (missed) | slice sign-off and top-route-35 |
| slice routing, DRC, LVS | M2 to M6, clean | clean | slice sign-off, top-route-35 |
| power on the workload at TT | | slice 23.3 mW; top 202.5 mW with the eight slices | slice sign-off and top-route-35 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | signoff's function checks in CI on a8cea9e (rtl-2, bench-14) |
| mutants | 85% of all, 70% of control | top 29 of 30 and 20 of 20; slice 26 of 30 and 18 of 20 | signoff's function checks in CI on a8cea9e (rtl-2, bench-14); the slice's function checks on a8cea9e (bench-14) |
| flat timing, slice budgets in context | met at SS and FF in every mode | before any repair after routing, func SS setup -102.9 ps and hold +2.1 ps, func FF hold -31.6 ps (`u_slice4` into strip merge 2), shift hold -104.7 ps at SS (`u_slice7` into strip merge 3) and -97.9 ps at FF; slice input budgets missed by up to 639.4 ps and output budgets by up to 351.0 ps at SS; 9,649 slice registers on port paths outside the 30 ps window at SS and 14,024 at FF; 21 endpoints unconstrained in func (the chains' first scan inputs) and 23 in shift (reset flops) (missed) | `make flat-timing` on top-route-35 |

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
  is taken, for mutant 12 of the mended RTL's draw (rtl-1). T50 reads a
  tenant's SPILL, STATUS and CONTROL after a core reset that found it in
  spill state, and fails on a copy of the RTL whose spill flags keep their
  value through the reset (bench-14).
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
- The slice's full sign-off gives SIGNOFF PASS with the bench of rtl-2,
  on the slice built from this checkout on 889b0d1 (top-route-35,
  `runs/signoff.csv`).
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
  routing. On the top of rtl-2 the detailed router is clean after eight
  passes, in 3 h 52 min at twelve threads (top-route-35), and signoff's
  placement, LVS, routing, DRC, equiv, gate simulation, rtl, crossings,
  macros, power, IR and levels checks pass on its GDS.
- signoff's rtl check passes on the top of rtl-2 (top-route-35): the
  synthesis hook keeps the flop names of unpacked arrays, and the RTL
  holds no twin or constant flops that the check cannot pair
  (rtl-check-1).
- signoff's power and IR checks pass on the routed top of rtl-2, with the
  workload clocking `apb_clk` at its signed-off 10 ns and bump feed points
  that all land on an M9 strap (top-route-35).
- `make handoff` collects the hand-off views (GDS, netlists, SPEF of both
  levels, slice LEF and Liberty, SDC by mode) and fails while any is
  missing; it has not run on top-route-35, whose SPEF by corner `make
  top-report TOP_STAGE=6_final` writes. `make signoff` builds both levels
  to GDS, runs signoff at each level and then the project's own checks.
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
  with them signoff's placement and LVS checks pass on the routed top
  (top-route-30, top-route-35), where both had failed on the slots'
  untapped wells.
- Leaf nets of the top's tree that span more than 40 um are split after the
  tree builder, each group on a copy of the leaf buffer at its centre
  (`clock_leaves.tcl`): the builder's own clustering left strip leaf nets
  up to 190 um long, and limits on it only shortened them to 132 um
  (top-route-28). The worst register clock slew at SS on the tree's wire
  model fell from 206.0 to 51.2 ps (top-route-29).
- Setup repair by sizing, and hold repair, on the router's parasitics at
  global routing, with the resized and cloned cells legalized and routed
  again: on the top of rtl-2 sizing took setup from -108.2 to -37.4 ps
  and the hold repair hold from -95.1 to -13.3 ps, in a stage of 59
  minutes (top-route-35).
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
  the routed top of top-route-35: 70,720 scan flops on 21 chains, the
  slices' chains inside them, with no error), and a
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

- The top of rtl-2 is routed but not signed off (top-route-35).
  signoff's full run on its GDS gives SIGNOFF FAIL: 25 checks pass,
  placement, LVS, routing, DRC, power, IR and levels among them; clocks
  fails, which was not on the pending list at the run and is now; and
  slack, electrical and goals are open. Before any repair after routing
  it misses setup by 102.9 ps at SS on the grant loop, 64.5 ps more than
  at its global routing, hold by 9.2 ps at TT (a scan input in the tenant
  state) and 37.6 ps at FF (`u_slice4`'s report outputs into strip merge
  2), and in shift by 75.2 ps from `scan_in[16]`, whose first flop it
  feeds without a buffer;
  575 pins at SS are over the slew limit, led by the spill streamer's word
  registers (623 ps), and one over its capacitance limit; and three strip
  merge registers see 145.4 ps of clock slew at TT. Flat timing on its
  netlists and parasitics: all four sessions ran: func SS setup
  -102.9 ps and hold +2.1 ps, func FF hold -31.6 ps, shift hold -104.7 ps
  at SS (`u_slice7`'s report outputs into strip merge 3) and -97.9 ps at
  FF; every slice misses its budgets in context, inputs by up to 639.4 ps
  and outputs by up to 351.0 ps at SS; 21 endpoints are unconstrained in
  func (the chains' first scan inputs) and 23 in shift (reset flops).
- The repair round after routing has not been routed on the top of rtl-2.
  On top-route-35's extraction it reached setup +0.1 ps by sizing, hold
  +10.0 ps and shift hold +10.0 ps, gave `scan_in[16]`, `scan_in[20]` and
  `scan_mode` port buffers, balanced the trunk again (the slices'
  registers from 715 to 785 ps to 820 to 844 ps, against the column's 828
  ps), gave the clock net of the three registers above a buffer at its
  loads, and left 1,747 nets to route again. Its database, from the
  scripts of bf7e242, waits in the build folder. The round's route of only its changed nets stopped with
  DRT-1231 (a pin without an access point) on the test enable pins of scan
  flops that the round had not touched, on the frozen RTL's route
  (top-route-30) and twice on that of 64126e9 (top-route-34), and why the
  router finds no access point there in an incremental route, while the
  full route is clean, was not found. The round now gives every new net a
  guide, which three of top-route-34's had lacked, and with
  `TOP_UNWIRE_ALL=1` (971a77c) its route destroys every net's wires and
  routes the whole top again from the round's guides, which takes about
  as long as the top's own detailed route; no run has done that yet. The
  scripts of the round (`make top-route-repair`, `make top-route-taps`)
  run at bf7e242 and later.
- Timing at global routing misses on the top of rtl-2 (top-route-35):
  setup by 38.4 ps at the end of the grant loop (a ring's empty flag, the
  scheduler's grant and the move control's next states into `move_open`,
  25 cells, nearly all SLVT), where sizing stalled, and hold by 29.2 ps
  (TNS -2,458.6 ps), most of it from legalizing the 245 cells that were
  moved off the slice array after the hold repair. The moves of
  `gate_skew.tcl` run only at global routing, not in the tree stage's own
  repair, and the repair round after routing does not run them. The setup
  lost between global and detailed routing (64.5 ps here, 75.6 ps on the
  route of 64126e9, top-route-33) was not traced to its cause.
- Slew is repaired on placement estimates, and at global routing pins
  remain over Liberty's 320 ps (up to 586 ps at SS on the spill streamer's
  word registers on top-route-35); a second slew repair on the router's
  parasitics was on pace to take an hour and was stopped (top-route-29).
  The repair round after routing repairs slew on extracted parasitics, on
  the scan pins too with their case lifted.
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
- signoff's bench runs took 53 s in the top's full run and 55 s in the
  slice's, both beside other runs (top-route-35), against the 40 s that
  the bench rules ask, and 34 s and 43 s in CI on 2b29e1f and c027876; the
  item itself takes about 50 s, most of it the design's own Verilator
  build (bench-9, bench-12). T42 adds 9 us to the runs' 153 us of
  simulated time (bench-13).
- Clock slew: the tree stage splits leaf nets that span more than 40 um
  (`clock_leaves.tcl`). On top-route-35's route three strip merge
  registers see 145.4 ps at TT: the split leaf buffer of their net stands
  about 200 um west of them, and the slew repair before routing put two
  buffers on that net, the last 94.5 um from them. Why that buffer stands
  so far from its group was not found. The trunk's own buffers saw up to
  95.2 ps at their inputs (top-route-25), which the limit does not cover;
  later routes were not read for it.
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
  the array's edge. The worst routed slew (2.3 ns) was on `scan_in[5]`,
  from its south pin to a chain that started in the north strip, routed
  straight across the array on M7 (top-route-11). Since top-place-20 such
  nets run by the column's corners, and on top-route-35's route the worst
  slew is 623 ps at SS, on the spill streamer's word registers.
- The clock trunk is balanced on placement parasitics, and the repair
  round balances it again on extracted parasitics. On
  top-route-35's route, before that second balance, flat timing puts the
  top's registers' mean clock arrival at 754.1 ps at SS, with 9,649 slice
  registers on port paths more than 30 ps from it (14,024 at FF).
- signoff's DRC at the top runs on a sample of the die's windows:
  the top's full run on top-route-35 ran the deck on 533 of the die's 2,665
  windows, and did not judge 321,755 markers of 19 rules that stock blocks
  break too.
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
- The flow's fast corner reads the platform's FF Liberty of the RVT
  simple cells dated 250407, where its other views are dated 211120.
  OpenSTA warns (STA-1111) that 28 arcs of seven cells in it (XOR, XNOR
  and HAxp5) have no timing group in the slow view; how the flow then
  times those arcs at FF was not checked.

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
