# Keta-MRP

Keta-MRP is the DPU's multi-tenant MPI tag-match partitioner. It holds 8,192
posted-receive and unexpected-message entries for 16 host tenants in eight
copies of one hardened match slice (`mrp_slice`, 1,024 entries in four
256x128 SRAMs each), and a top level (`keta_mrp`) that orders, schedules and
merges the searches, spills over-quota appends to host memory and holds the
registers. It is built in ASAP7 at 800 MHz.

<img src="doc/images/keta_mrp_routed.png" width="600" alt="routed keta_mrp after one detailed pass: eight slices in two rows, the west column's cells spread, a dense band of vertical wiring at its east edge and the buses in both strips">

The top of run top-route-8 after one detailed routing pass, without its
power grid (`flow/keta_mrp/picture.tcl`, scaled to 1,200 pixels): the
slices stand in two rows between the north and south strips, and the west
column holds the rest of the top. At a placement density of 0.50 the
column's cells spread further west than in top-route-7, but the buses
between the column and both strips still form a dense band of vertical
wiring along its east edge, where most router violations lie. The placed
top is in `doc/images/keta_mrp_placed.png`.

<img src="doc/images/mrp_slice_routed.png" width="300" alt="routed mrp_slice: four SRAMs along the south edge in two facing pairs, the logic above them and the pins on the north edge">

The routed slice of run slice-route-4, without its power grid
(slice-route-5 changed only its clock tree): the four SRAMs stand in two
facing pairs along the inner edge, the rings, contexts and report flops
fill the band under the pin edge, and the compare logic sits in the
channels between each pair. The placed slice is in
`doc/images/mrp_slice_placed.png` (run slice-place-1).

## Targets and measured figures

Figures come from the runs named, recorded in `runs/` with their commits.
The RTL and testbench are those of commit 4f561a5, and CI passed on
f9db0df (10 minutes), which changes only records and documents after it. The slice's layout figures
are signoff's, from its full run on the slice of slice-route-6 with the
top RTL and bench of 4f561a5 (`runs/signoff.csv`): SIGNOFF FAIL, because
its mutants check catches 25 of 30, while the other 26 checks pass. The
top's size is that of 4f561a5, and its placed timing that of top-timing-2
(b23d509, the same pipeline). The top's clock tree and routing figures come
from top-route-7 and top-route-8, which routed older RTL (that of
top-size-1). The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| throughput, `bench_requests_per_kcycle` | at least 1000 | 996.5 on the workload's seed, 976.6 over six seeds (missed) | testbench run workload, bench-9 |
| latency, `bench_latency_cycles` | at most 12 | 11 | testbench run latency |
| slice timing at SS, 1.25 ns | met | setup +71.9 ps, hold +6.5 ps | slice sign-off on 4f561a5 |
| top placed timing at SS, 1.25 ns | WNS about -60 ps or better | WNS -72.9 ps, TNS -1,314 ps, ideal clocks (missed by 13 ps) | top-timing-2 |
| top timing after the clock tree at SS | met | WNS -148.9 ps after setup repair on the RTL of top-size-1 (missed); top-route-8 built its tree without setup repair (-498.2 ps) | top-route-7, top-route-8 |
| top routed timing | met | WNS -933 ps at SS, hold -27 ps at FF, after one unrepaired detailed pass (missed) | top-route-7 |
| top routing | M2 to M7, clean | one pass of detailed routing, 35,034 violations (missed) | top-route-8 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 14 checks pass, among them equiv and gate simulation (see `signoff/pending`) | top-route-7 |
| slice size | about 22,000 cells | 30,948 at synthesis, 31,712 routed | slice-route-6 |
| top size | sign-off ceiling of 42,000 logic cells | 41,806 logic cells, 45,139 mapped, with the slices boxed | size check on 4f561a5 |
| slice starting utilization | 53% | 53.1% (54.5% routed) | slice-route-6 |
| die outline and aspect ratio | 1.6 | 648.216 x 405.14 um, 1.60 | top-route-8 |
| slice outline | | 130.896 x 158.49 um | slice-route-6 |
| channels between slices | at most 12 um | 6 um | top-route-8 |
| SLVT share | at most 28% a level | slice 16.2% routed; top 12.2% placed, 8.7% after the clock tree on the RTL before the size work | slice-route-6, top-size-1, top-route-6 |
| static IR drop | slice 0.9%, top 2.0% | slice 0.33%; top 1.79% (VSS) and 1.36% (VDD) at the bump feed points | slice sign-off on 4f561a5, top-route-8 |
| clock slew | at most 60 ps | slice 42.8 ps at TT; top 69.6 ps at TT (missed) | slice-route-6, top-route-7 |
| slice routing, DRC, LVS | M2 to M6, clean | clean | slice sign-off on 4f561a5 |
| power on the workload at TT | | slice 23.3 mW; top 200.3 mW with the eight slices | slice sign-off on 4f561a5, top-route-8 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | CI on f9db0df |
| mutants | 85% of all, 70% of control | top 28 of 30 and 20 of 20; slice 25 of 30 (missed) and 20 of 20 | CI on f9db0df; slice sign-off on 4f561a5 |
| flat timing, slice budgets in context | met at SS and FF in every mode | func SS WNS -932.7 ps, hold -31.2 ps worst (shift SS), slice input budgets missed by up to 846 ps (missed) | `make flat-timing` on top-route-7 |

## Status

Closed:

- Specification, interface and design review table (`doc/`), with the
  findings R1 to R12 and the five cases of the second review (S1 to S5).
- Murphi models of the request protocol and the search pipeline
  (`make model`), clean at the smallest colliding size; four rules of the
  plan changed from their counterexamples (run models-1). They were run
  again on the pipeline of top-timing-2 without errors.
- Transaction-level reference model with its vectors and unit tests.
- Full RTL at full size: eight slices of 1,024 entries with four SRAMs each,
  SEARCH_CONTEXTS 12, the top and the register block with its APB crossing.
  The top is under its logic-cell ceiling at the specification's 28
  request places (top-size-2, 41,806 logic cells at 4f561a5).
- Self-checking testbench of twelve runs, all passing (`make bench`), and
  the sequence-wrap run of R8 on its own (`make bench-long`, about 90
  minutes; it passed in run bench-3). The twelve runs take 28 s of
  simulation together in CI (signoff's `rtl_simulation_s`). A tenant
  enabled under traffic now has its own case (T37, bench-10).
- Constraints for func and shift at both levels. The slice's port budgets
  are one set for all instances, and in shift they leave the top 1 ns of
  wire between its scan ports and the slice pins.
- The slice from RTL to GDS (`make slice-final`, about 115 minutes on eight
  threads), with its clock gates placed at their flops, strong ring gates,
  the SRAMs on the register tree, two restitched chains with buffered
  `scan_out`, and its LEF and Liberty for SS, TT and FF, each written in a
  session of its own (`make slice-final-abstract`).
- The top through placement, clock tree, routing and GDS (`make top-final`),
  with a reset release flop for every core unit and slice, its own chains
  stitched again after the tree, a clock trunk from the south pin up the
  middle seam to both strips and every slice, balanced on the routed
  slice's insertion delay, and delay buffers for output registers behind
  small clock gates. Equiv and gate simulation pass on the routed top
  (top-route-7).
- signoff's rtl check passes on the synthesized top of 4f561a5: the
  synthesis hook keeps the flop names of unpacked arrays, and the RTL no
  longer holds twin or constant flops that the check cannot pair
  (rtl-check-1).
- signoff's power and IR checks pass on a routed top, with the workload
  clocking `apb_clk` at its signed-off 10 ns and bump feed points that all
  land on an M9 strap (top-route-8).
- `make handoff` collects the hand-off views and fails while any is
  missing. `make signoff` builds both levels to GDS, runs signoff at each
  level and then the project's own checks.
- Flat timing across both levels with the in-context check of the slice
  budgets (`make flat-timing`, or `make flat-trial` on placed netlists
  without parasitics), a clock latency report, and the floorplan, pin and
  SLVT checks of both levels (`make slice-check`, `make top-check`,
  `make top-targets`). Each of these checks fails on its bad case.
- Scan shift simulation through every chain of both levels at 10 ns in
  shift mode (`make scan-sim-slice`, `make scan-sim-top`), and a
  four-state reset run in Icarus on the RTL (`make four-state`). Each has
  its bad case.
- CI (`make ci`, about 11 minutes on this machine): lock, model tests,
  `signoff run --only lock,design,bench,coverage,mutants`, the slice flow
  through global placement with `signoff run --early` and the floorplan
  check (with its bad case), and the top's synthesis with `signoff run
  --early` and its floorplan check's bad case, the independent steps side
  by side.

Open:

- The top's detailed route is not clean. At a placement density of 0.50
  (top-route-8) the first pass left 35,034 violations, against 47,999 at
  0.70 (top-route-7), and 25,400 of the 32,288 markers lie in the west
  column's east 60 um, under the buses to both strips, mostly on M2 and M3.
  A second pass would have taken about two hours, so the run stopped after
  the first. The buses must be kept off M2 and M3 there before a clean
  route, and that is to be judged at global routing and one pass.
- Top timing misses. The RTL of top-timing-2 places at WNS -72.9 ps and
  TNS -1,314 ps with the placed slice's views, worst in the grant loop
  from the move control into the tenant state, but it has not been through
  a clock tree. Placement moved the final merge and strip 1 by up to 100
  ps between runs of nearly equal RTL. Those figures use the placed
  slice's views, which give the slice reports earlier than the routed
  views do, and after top-route-8's tree (routed views) slice 3's room
  reports missed by 695 ps over about 500 um into the tenant state, so
  they need a register near the slices. Setup repair in top-route-8's tree stalled on that path at about
  12 s an iteration and was left out.
- No routed top has the current RTL. The top's full sign-off (top-route-7)
  fails rtl, electrical, clocks, routing, drc and lvs, and its levels check
  cannot pass while the slice's sign-off fails. Flat timing with
  parasitics exists only for top-route-7's netlist.
- The slice's sign-off on the current RTL and bench fails its mutants
  check: 25 of 30, against 85%. Survivors 1, 14, 17 and 28 are argued in
  runs bench-4 and bench-5 to be invisible at the ports. Survivor 27 (the
  head walker's span update with bit 3 of the column held at 0) is new in
  this draw and has no case yet. A first attempt at one (two positions
  passed by the walker on a full three-row ring, then three appends a
  slice) saw its first append spilled on the unchanged RTL where the
  reference model expected it on chip. Whether that is a move the case did
  not allow for or a gap between the RTL and the room rules of the
  specification is not known, so the attempt was not committed.
- At the top, signoff's draw in CI on f9db0df leaves survivors 8 (bit 1 of
  the late squash ring's compare held at 1, in the inverted storage that
  rtl-check-1 called for) and 24 (one slice's reset release held inactive,
  argued in bench-9). Survivor 8 has no case yet.
- Throughput is 996.5 results per 1,000 cycles on the workload's seed and
  976.6 over six seeds, against the goal of 1000. Move slots (two a move)
  take 69% of the missing results and continuing slots of lists that span
  rows 26% (bench-9). Moves in SRAM cycles that other slots leave idle, or
  eight positions a slot, would be needed; both change the slice.
- signoff's bench item takes about 50 s in CI, most of it the design's own
  Verilator build (40 s with an empty bench, bench-9); the runs themselves
  take 28 s.
- The top's size margin is small: 41,806 logic cells against 42,000, and
  ABC's mapping of the merge logic has moved by up to 300 cells between
  syntheses.
- The trunk's balance against the slices has only been measured with
  placement parasitics, and flat timing of top-route-7 puts the slices'
  register means 4.5 to 44.4 ps before the top's, so 10,365 slice
  registers on port paths lie outside the 30 ps window.
- The four-state run reads the RTL, where Icarus takes an unknown `if`
  condition as false, and a gate-level four-state run is not done. The
  top's scan simulation has not been repeated on a routed top. The
  testbench uses the kit's sequential cell models in Verilator, which the
  scan work found to update like blocking logic; whether that touches a
  testbench run is not checked.
- RTL freeze is not declared.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, read `signoff help`; only its verdict SIGNOFF PASS
counts as signed off), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and Rumur (Debian package `rumur`) for the models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the slice flow through global placement with its early sign-off and floorplan check, the top's synthesis with its early sign-off and floorplan check's bad case |
| `make bench` | every testbench run with Verilator, into build/tb |
| `make model` | the Murphi models of the request protocol and the search pipeline (outside CI, about eight minutes) |
| `make cases` | regenerates the vectors in tests/cases from the reference model |
| `make slice-place`, `make slice-abstract` | the slice through placement, and its LEF and Liberty |
| `make slice-final`, `make slice-final-abstract` | the slice through clock tree, routing and GDS, and its views from the routed database |
| `make slice-eco` | hold, slew and clock slew repair on the routed slice (its routing step does not converge yet) |
| `make top-place`, `make top-timing` | the top through placement on the slice abstract, and its timing at both corners |
| `make top-final`, `make top-report` | the top through clock tree, routing and GDS, and a stage's report a corner at a time |
| `make handoff`, `make signoff` | the hand-off views, and both levels from a clean checkout to sign-off |
| `make bench-long` | the sequence-wrap run, about 90 minutes |
| `make flat-timing`, `make flat-trial` | flat timing of both levels with every slice in context, with parasitics or as a placement trial |
| `make top-targets` | the top's SLVT share and the slice pins of every instance |
| `make scan-sim-slice`, `make scan-sim-top`, `make four-state` | scan shift through every chain, and the four-state reset run |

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
