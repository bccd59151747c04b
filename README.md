# Keta-MRP

Keta-MRP is the DPU's multi-tenant MPI tag-match partitioner. It holds 8,192
posted-receive and unexpected-message entries for 16 host tenants in eight
copies of one hardened match slice (`mrp_slice`, 1,024 entries in four
256x128 SRAMs each), and a top level (`keta_mrp`) that orders, schedules and
merges the searches, spills over-quota appends to host memory and holds the
registers. It is built in ASAP7 at 800 MHz.

<img src="doc/images/keta_mrp_routed.png" width="600" alt="routed keta_mrp after one detailed pass: eight slices in two rows, the top's wiring packed at the west column's east edge and in both strips">

The top of run top-route-7 after one detailed routing pass, without its
power grid (`flow/keta_mrp/picture.tcl`, scaled to 1,200 pixels): the
slices stand in two rows, and the top's logic and wiring crowd the west
column's east half, next to the strips, which is where the router's
violations lie. The placed top is in `doc/images/keta_mrp_placed.png`.

<img src="doc/images/mrp_slice_routed.png" width="300" alt="routed mrp_slice: four SRAMs along the south edge in two facing pairs, the logic above them and the pins on the north edge">

The routed slice of run slice-route-4, without its power grid
(slice-route-5 changed only its clock tree): the four SRAMs stand in two facing pairs along the inner edge, the rings, contexts
and report flops fill the band under the pin edge, and the compare logic
sits in the channels between each pair. The placed slice is in
`doc/images/mrp_slice_placed.png` (run slice-place-1).

## Targets and measured figures

Figures come from the runs named, recorded in `runs/` with their commits,
and stand as of commit 75e0cbb, where CI passed (the commits after it change only documents).
The slice's figures are signoff's, from its full run on slice-route-6 (the
slice of slice-route-5 built again on a new machine, with the same
figures), whose verdict is SIGNOFF PASS: 27 checks pass and the rest have
nothing to judge. The top's size and placed timing are those of the RTL of
this commit (run top-size-1). Its clock tree and routing figures come from
top-route-6, which took the placement of top-place-17 (RTL of commit
c212fa9, before the size work) through one pass of detailed routing.
The testbench figures are those of run bench-7, and coverage and the top's
mutants those of CI on commit cea1dfa. The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| throughput, `bench_requests_per_kcycle` | at least 1000 | 996.5 (missed) | testbench run workload |
| latency, `bench_latency_cycles` | at most 12 | 11 | testbench run latency |
| slice timing at SS, 1.25 ns | met | setup +72 ps; hold +6.5 ps at SS and +7.0 ps at FF | slice-route-6 |
| top placed timing at SS, 1.25 ns | WNS about -60 ps or better | WNS -324 ps, TNS -79,730 ps, before any setup repair (missed); -640 ps and -123,226 ps before the size work | top-size-1 (e8f0c21), top-place-17 |
| top timing after the clock tree at SS | met | WNS -148.9 ps, TNS -697 ps after setup repair; hold +3.4 ps at SS and +8.2 ps at FF (missed) | top-route-7 |
| top routed timing | met | WNS -933 ps at SS, hold -27 ps at FF, after one unrepaired detailed pass (missed) | top-route-7 |
| top routing | M2 to M7, clean | one pass of detailed routing, 47,999 violations (missed) | top-route-7 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 14 checks pass, among them equiv and gate simulation; rtl, routing, drc, lvs, electrical, clocks, power and IR fail (see `signoff/pending`) | top-route-7 |
| slice size | about 22,000 cells | 30,948 at synthesis, 31,712 routed | slice-route-6 |
| top size | sign-off ceiling of 42,000 logic cells | 47,025 mapped cells, 43,574 logic cells, Yosys with the slices boxed (missed); 53,791 before run top-size-1 | top-size-1 |
| slice starting utilization | 53% | 53.1% (54.5% routed) | slice-route-6 |
| die outline and aspect ratio | 1.6 | 648.216 x 405.14 um, 1.60 | top-route-6 |
| slice outline | | 130.896 x 158.49 um | slice-route-6 |
| channels between slices | at most 12 um | 6 um | top-route-6 |
| SLVT share | at most 28% a level | slice 16.2% routed; top 12.2% placed, 8.7% after the clock tree on the RTL before the size work | slice-route-6, top-size-1, top-route-6 |
| static IR drop | slice 0.9%, top 2.0% | slice 0.33%, top not measured | slice-route-6 |
| clock slew | at most 60 ps | slice 42.8 ps at TT | slice-route-6 |
| slice routing, DRC, LVS | M2 to M6, clean | clean | slice-route-6 |
| slice power on the workload | | 23.5 mW at TT | slice-route-6 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.4% of branches | CI on cea1dfa |
| mutants | 85% of all, 70% of control | top 29 of 30 and 20 of 20; slice 26 of 30 and 18 of 20 | top: CI on cea1dfa; slice: bench-5 |
| flat timing, slice budgets in context | met at SS and FF in every mode | placement trial only, without parasitics: func SS WNS -436 ps, slice output budget missed by up to 531 ps, hold -7.0 ps at FF and -10.5 ps in shift (missed) | `make flat-trial` on top-route-5, see `signoff/pending` |

## Status

Closed:

- Specification, interface and design review table (`doc/`), with the
  findings R1 to R12 and the five cases of the second review (S1 to S5).
- Murphi models of the request protocol and the search pipeline
  (`make model`), clean at the smallest colliding size; four rules of the
  plan changed from their counterexamples (run models-1).
- Transaction-level reference model with its vectors and unit tests.
- Full RTL at full size: eight slices of 1,024 entries with four SRAMs each,
  SEARCH_CONTEXTS 12, the top and the register block with its APB crossing.
- Self-checking testbench of twelve runs, all passing (`make bench`), and
  the sequence-wrap run of R8 on its own (`make bench-long`, about 90
  minutes; it passed in run bench-3). signoff's coverage check runs in CI.
- Constraints for func and shift at both levels. The slice's port budgets
  are one set for all instances, and in shift they leave the top 1 ns of
  wire between its scan ports and the slice pins.
- The slice from RTL to GDS (`make slice-final`, about 115 minutes on eight
  threads), with its clock gates placed at their flops, strong ring gates,
  the SRAMs on the register tree, two restitched chains with buffered
  `scan_out`, and its LEF and Liberty for SS, TT and FF, each written in a
  session of its own (`make slice-final-abstract`). signoff's full run on
  slice-route-5 gives SIGNOFF PASS for `mrp_slice`, and so does the same
  slice built again on a new machine (slice-route-6), with the same figures,
  which stand in `runs/signoff.csv`.
- The top legally placed on the slice abstract, and through its clock tree
  stage and global routing without overflow (top-route-5): a reset release
  flop for every core unit and slice, one buffer a row at the column's edge
  for the buses to both rows of slices, scan enable buffered, its own five
  chains stitched again by leaf clock net after the tree, a clock trunk
  from the south pin up the middle seam to both strips and every slice,
  balanced on the routed slice's insertion delay, and targets to GDS
  (`make top-final`).
- `make handoff` collects the hand-off views and fails while any is
  missing. `make signoff` builds both levels to GDS, runs signoff at each
  level and then the project's own checks.
- Flat timing across both levels with the in-context check of the slice
  budgets (`make flat-timing`, or `make flat-trial` on placed netlists
  without parasitics), a clock latency report, and the floorplan, pin and
  SLVT checks of both levels (`make slice-check`, `make top-check`,
  `make top-targets`). Each of these checks fails on its bad case.
- Scan shift simulation through every chain of both levels at 10 ns in
  shift mode (`make scan-sim-slice`, `make scan-sim-top`): the routed
  slice's chains of 3,620 and 3,621 flops pass (slice-route-5), and the
  top's 21 chains passed on the placed top-place-5. A four-state reset run
  in Icarus on the RTL (`make four-state`). Each has its bad case.
- CI (`make ci`, about 20 minutes): lock, model tests, `signoff run --only
  lock,design,bench,coverage,mutants`, the slice flow through global
  placement with `signoff run --early` and the floorplan check (with its
  bad case), and the top's synthesis with `signoff run --early` and its
  floorplan check's bad case, the independent steps side by side.

Open:

- The top has been routed to GDS twice with one detailed pass each and
  signed off however dirty (runs/top-route-6.rst, top-route-7.rst). The
  first run's sign-off showed that the scan restitch after the tree fed
  logic from the wrong flops (equiv failed); the flow was fixed twice
  (e87616a, d6192bc), and in top-route-7 equiv and gate simulation pass.
  Its first pass left 47,999 router violations at the west column's east
  edge (58 minutes, 32.8 GB), and the column's west half stays nearly
  empty, so the column must be spread before a clean route. The next run
  must also place on the routed slice's views, give the power workload the
  sign-off period of apb_clk, and look into signoff's rtl check, which
  finds outputs and registers not equal to the RTL although equiv and gate
  simulation pass. Flat timing with parasitics exists only for the faulty
  netlist of top-route-6. Output registers behind small clock gates now get
  delay buffers in the tree (b429754), which no routed run has used yet.
  No run of the slice's sign-off covers the current top RTL.
- Top timing misses. At placement, before any setup repair, WNS is
  -324 ps and TNS -79,730 ps (top-size-1, the RTL of this commit). The
  paths from the final merge to the strips' claim flops (-257 ps) and from
  the request port into the waiting queue's gate enables (-262 ps) lead,
  and the final merge's own slack moved by about 500 ps between
  placements, so it still needs a placement region. A first region for it
  (top-place-18) met its paths to the tenant state and request buffer but
  pulled those units away from the request buffer, and was taken out.
  After the clock tree of top-route-6 (RTL before the size work) WNS is
  -658 ps, and a setup repair trial on that database reached -229 ps, with
  the slice boundary (strip merge 3 into `u_slice7`, slice reports into
  the strips) and the spill streamer's paths into the request buffer
  worst. The flow's quick pass to GDS leaves setup repair out, and the next
  route must keep it. RTL freeze is not declared.
- The top is 1,574 logic cells over its ceiling of 42,000 after run
  top-size-1 (43,574). Cutting four of the 28 request places would save
  about 1,000 cells, but changes the buffer's sizing in the specification
  and the cases built on it.
- The top's detailed route is not clean. In top-route-6 global routing kept
  40% of M2 and 30% of M3 free and ended without overflow, and the first
  detailed pass left 35,450 violations (42,053 and 51,536 in top-route-5),
  25,000 of them on M2 and M3 in the packed column. The route needs about
  39 GB, and was killed for memory twice when other jobs shared the
  machine. Later passes take hours at these counts, so the run stops after
  the first pass and goes on to GDS with its violations. That final stage
  had not ended when these figures were written, so the top's GDS, routed
  timing, hand-off views, full sign-off, IR drop, scan simulation on a
  routed top and flat timing with parasitics are still not done. The
  placement must be made less dense at the column's east edge before a
  clean route is possible.
- The size work added 287 flops and 260 clock gates to the top (12,579
  flops and 516 gates in the synthesis of e8f0c21). Its chains have not
  been stitched, placed through the clock tree or simulated since, and the
  chain lengths in the specification are those of the earlier RTL.
- Throughput is 996.5 results per 1,000 cycles against the goal of 1000.
  Every move costs two slots (S4), and the workload's moves and
  continuation slots account for the missing results; no slot is lost to
  a bubble.
- signoff's mutants pass at both levels, at the top 29 of 30 and 20 of 20
  (CI on cea1dfa, the RTL after run top-size-1), on the slice 26 of 30 and
  18 of 20 (bench-5). Survivor 12 of the earlier draw (strip 2's
  first-rank pick with one kept bit held at 1) is caught by the strip-skip
  cases of run bench-7. The survivor of this draw, 24, holds the release flop output of one slice's reset at 1. A case in the resets run (T36, bench-8, in the tree of 75e0cbb) fails on a hand-made copy of that mutant, but signoff's mutant draw has not been run on it yet. The earlier survivors (top 25
  and 27, slice 1, 14, 17, 28, 92 and 102) are argued in runs bench-4 and
  bench-5 to be invisible at the ports. Several directed cases depend on
  the scheduler's timing. The walker cases, the head search case of the
  room run and the busy-context case check from their latencies that their
  searches were granted on time, but the wide-gap case of bench-5 has no
  such check. The slice's mutants were not run again on the changed
  busy-context case. The twelve runs took 44 s together in CI on cea1dfa,
  over the 40 s that the bench is held to, since the burst run grew from 4
  to 6 us of simulated time in bench-7. Every run but resets clocks the APB
  side at 2.2 ns rather than 10 ns.
- The flat placement trial (on top-route-5, without parasitics) misses the
  slice output budget by up to 531 ps, and hold by 7.0 ps at FF in func and
  10.5 ps in shift, and leaves 21 `scan_in` endpoints unconstrained in every
  session.
- The trunk's balance against the slices (within 25 ps after the tree) has
  only been measured with placement parasitics. After the tree 135 port
  registers lie outside the window of 30 ps around the top's mean: the
  slices' clock pins, which the report reads without the slice's own
  insertion delay, and 127 flops of the spill streamer's words, 52 to 55 ps
  early behind their clock gates.
- The four-state run reads the RTL, where Icarus takes an unknown `if`
  condition as false, and a gate-level four-state run is not done. The
  top's scan simulation has not been repeated on a routed top. The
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
