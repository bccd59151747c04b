# Keta-MRP

Keta-MRP is the DPU's multi-tenant MPI tag-match partitioner. It holds 8,192
posted-receive and unexpected-message entries for 16 host tenants in eight
copies of one hardened match slice (`mrp_slice`, 1,024 entries in four
256x128 SRAMs each), and a top level (`keta_mrp`) that orders, schedules and
merges the searches, spills over-quota appends to host memory and holds the
registers. It is built in ASAP7 at 800 MHz.

<img src="doc/images/keta_mrp_placed.png" width="600" alt="placed keta_mrp: eight slices in two rows, the top's logic in the west column and the two strips">

The placed top of run top-place-6 (slices from the placed slice's
abstract): the top row of slices is placed R0 and the bottom row MX, and
the top's own logic fills the west column, with the strip merges in the
north and south strips. The placed slice is in
`doc/images/mrp_slice_placed.png` (run slice-place-1). `make pictures`
redraws both from the placed databases.

## Targets and measured figures

Figures come from the runs named, recorded in `runs/` with their commits:
the top's RTL of commit 163c6c4, the slice's of 1d85342, and the
testbench and mutants at ba6278d.
Nothing is routed yet, so every timing figure is from placement (ideal
clocks, estimated parasitics), and the design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| throughput, `bench_requests_per_kcycle` | at least 1000 | 996.5 (missed) | testbench run workload |
| latency, `bench_latency_cycles` | at most 12 | 11 | testbench run latency |
| slice placed timing at SS, 1.25 ns | WNS about -60 ps or better | worst slack +184.8 ps | slice-place-1 |
| top placed timing at SS, 1.25 ns | WNS about -60 ps or better | WNS -3,134 ps, TNS -7,514,030 ps (missed) | top-place-6 |
| slice size | about 22,000 cells | 30,952 cells at synthesis | slice-place-1 |
| top size | about 14,000 cells (sign-off ceiling 1.5 x 28,000 logic cells) | 59,410 mapped cells, 53,400 logic cells, Yosys with the slices boxed (missed) | top-place-5 |
| slice starting utilization | 53% | 53.1% | slice-place-1 |
| die aspect ratio | 1.6 | 616.2 x 385.1 um, 1.60 | top-place-6 |
| channels between slices | at most 12 um | 6 um | top-place-6 |
| SLVT share | at most 28% a level | slice 17.1%, top 7.3%, at placement | slice-place-1, top-place-6 |
| static IR drop | slice 0.9%, top 2.0% | slice 0.33% (estimate at TT, default activity), top not measured | slice-place-1 |
| flat timing, slice budgets in context | met at SS and FF in every mode | placement trial without parasitics: func SS WNS -293 ps, slice output budget missed by up to 477 ps (missed) | `make flat-trial`, see `signoff/pending` |
| routing layers, DRC, LVS, hold after the clock tree | as specified | not run | |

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
- Self-checking testbench of twelve runs, all passing (`make bench`), with
  the APB race of the resets run fixed (run bench-2).
- Constraints for func and shift at both levels, the slice's port budgets
  as one set for all instances, the slice through placement with scan
  flops, clock gates and two stitched chains, its abstract, and the top
  legally placed on it (top-place-6).
- Flat timing across both levels with the in-context check of the slice
  budgets (`make flat-timing`, or `make flat-trial` on placed netlists
  without parasitics), a clock latency report, and the top's pin and SLVT
  checks (`make top-targets`). Each of these checks fails on its bad case.
- Scan shift simulation through every chain of both levels at 10 ns in
  shift mode (`make scan-sim-slice`, `make scan-sim-top`): the slice's two
  chains of 3,620 and 3,621 flops on the placed slice of this session, and
  the top's 21 chains on the repaired netlist of top-place-5, with the
  bad cases failing (`make scan-sim-bad`). A four-state reset run in
  Icarus on the RTL finds no control output unknown after reset
  (`make four-state`, and `make four-state-bad` fails as it must).
- CI (`make ci`, about 20 minutes, most of it signoff's mutants): lock, model tests,
  `signoff run --only lock,design,bench,mutants`, the slice flow through
  global placement with `signoff run --early` and the floorplan check
  (with its bad case), and the top's synthesis with `signoff run --early`
  and its floorplan check's bad case, the independent steps side by side.

Open:

- Top timing at placement misses by 3.13 ns (run top-place-6). The worst
  paths run from the final merge out to the strips and back, and through
  the grant into the request places, the tenant state and the context
  table. One flop drives every synchronous reset of the core, and
  `rst_n` reaches the `req_ready` gate 719 ps late. The top is almost four
  times its planned size. Repair leaves the scan enable unbuffered, so its
  11,512 pins miss the slew limit after placement.
- Throughput is 996.5 results per 1,000 cycles against the goal of 1000.
  Every move costs two slots (S4), and the workload's moves and
  continuation slots account for the missing results; no slot is lost to
  a bubble.
- signoff's mutants on the current RTL: all mutants pass their bar, but the
  control draw reaches 11 of 20 against 70%, so the check stands open.
  The testbench runs take about 32 s of CPU, but signoff's bench check
  with its Verilator build takes about 67 s against the 40 s aim. Every run
  but resets clocks the APB side at 2.2 ns rather than 10 ns.
- The flat placement trial misses the slice output budget by up to 477 ps
  and the input budget by 155 ps on `rst_n`, leaves 21 `scan_in`
  endpoints unconstrained in func, and finds that the 4 ns shift budgets of
  both levels leave no room for the wire between the top's scan ports and
  the slice pins. The slice floorplan puts `scan_en` and `scan_in` east of
  `clk`, where the specification has every input west of it, and the
  top's scan pins lie east of the west column.
- The sequence-wrap case (R8) is not reachable from the ports in a short
  run and is covered only by the reference model's unit tests.
- The four-state run reads the RTL, where Icarus takes an unknown `if`
  condition as false and `scan_out` is tied low, and without traffic no
  data output is checked; a gate-level four-state run is not done. The
  scan simulations must be repeated on the routed databases. The
  testbench uses the kit's sequential cell models in Verilator, which the
  scan work found to update like blocking logic; whether that touches a
  testbench run is not checked yet.
- Clock trees, routing, GDS, hold, flat timing with parasitics, IR drop at
  the top, and the full
  sign-off of both levels are not done. The slice's clock tree, routing
  and final-abstract targets are written (`make slice-final`,
  `make slice-final-abstract`), but no routed slice stands at this commit.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, read `signoff help`), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and Rumur (Debian package `rumur`) for the models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model unit tests, `signoff run --only lock,design,bench,mutants`, the slice flow through global placement with its early sign-off and floorplan check, the top's synthesis with its early sign-off and floorplan check's bad case |
| `make bench` | every testbench run with Verilator, into build/tb |
| `make model` | the Murphi models of the request protocol and the search pipeline (outside CI, about eight minutes) |
| `make cases` | regenerates the vectors in tests/cases from the reference model |
| `make slice-place`, `make slice-abstract` | the slice through placement, and its LEF and Liberty |
| `make slice-final`, `make slice-final-abstract` | the slice through clock tree, routing and GDS, and its views from the routed database |
| `make top-place`, `make top-timing` | the top through placement on the slice abstract, and its timing at both corners |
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
