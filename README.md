# Keta-MRP

Keta-MRP is the DPU's multi-tenant MPI tag-match partitioner. It holds 8,192
posted-receive and unexpected-message entries for 16 host tenants in eight
copies of one hardened match slice (`mrp_slice`, 1,024 entries in four
256x128 SRAMs each), and a top level (`keta_mrp`) that orders, schedules and
merges the searches, spills over-quota appends to host memory and holds the
registers. It is built in ASAP7 at 800 MHz.

<img src="doc/images/keta_mrp_placed.png" width="600" alt="placed keta_mrp: eight slices in two rows, the top's logic in the west column and the two strips">

The placed top of run top-place-1 (slices from the abstract of
slice-place-1): the top row of slices is placed R0 and the bottom row MX,
and the top's own logic fills the west column and the strips. The placed
slice is in `doc/images/mrp_slice_placed.png`. `make pictures` redraws
both from the placed databases.

## Targets and measured figures

Figures come from commit 5faabf5 and the runs named, recorded in `runs/`.
Nothing is routed yet, so every timing figure is from placement (ideal
clocks, estimated parasitics), and the design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| throughput, `bench_requests_per_kcycle` | at least 1000 | 996.5 (missed) | testbench run workload |
| latency, `bench_latency_cycles` | at most 12 | 11 | testbench run latency |
| slice placed timing at SS, 1.25 ns | WNS about -60 ps or better | worst slack +184.8 ps | slice-place-1 |
| top placed timing at SS, 1.25 ns | WNS about -60 ps or better | WNS -4,260 ps (missed) | top-place-1 |
| slice size | about 22,000 cells | 30,952 cells at synthesis | slice-place-1 |
| top size | about 14,000 cells (sign-off ceiling 1.5 x 28,000 logic cells) | 47,823 mapped cells with the register block, Yosys estimate at 5faabf5 (missed) | Yosys mapping, slices boxed |
| slice starting utilization | 53% | 53.1% | slice-place-1 |
| die aspect ratio | 1.6 | 578.2 x 361.4 um, 1.60 | top-place-1 |
| channels between slices | at most 12 um | 6 um | top-place-1 |
| SLVT share | at most 28% a level | slice 17.1% at placement, top not measured | slice-place-1 |
| static IR drop | slice 0.9%, top 2.0% | slice 0.33% (estimate at TT, default activity), top not measured | slice-place-1 |
| routing layers, flat timing, DRC, LVS | as specified | not run | |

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
- Self-checking testbench of twelve runs, all passing (`make bench`).
- Constraints for func and shift at both levels, the slice's port budgets
  as one set for all instances, the slice through placement with scan
  flops, clock gates and two stitched chains, its abstract, and the top
  placed on it.
- CI (`make ci`): lock, model tests, `signoff run --only lock,design,bench`,
  the slice flow through global placement with `signoff run --early` and
  the floorplan check (with its bad case), and the top's synthesis with
  `signoff run --early` and its floorplan check's bad case.

Open:

- Top timing at placement misses by 4.26 ns (run top-place-1, on the first
  top RTL), and the top is over three times its planned size. The worst
  paths run from the final merge's winner at cycle 10 through the verdict
  into the reissue links and the tenant state's quota compare, and
  `rsp_ready` reaches the `rsp_data` load enable 122 ps late because the
  two-word buffer ahead of the result port is not built.
- Every move costs two slots (S4), and the workload's moves and
  continuation slots account for the missing results of the throughput
  figure; no slot is lost to a bubble.
- Throughput is 996.5 results per 1,000 cycles against the goal of 1000.
- signoff's mutants are not in CI yet, and the testbench runs take about
  64 s against the 40 s aim.
- The sequence-wrap case (R8) is not reachable from the ports in a short
  run and is covered only by the reference model's unit tests.
- Clock trees, routing, GDS, hold, flat timing across the hierarchy, IR
  drop at the top, the scan shift and four-state simulations, and the full
  sign-off of both levels are not done. CI takes about 40 minutes, against
  the 20 minute aim.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, read `signoff help`), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and Rumur (Debian package `rumur`) for the models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model unit tests, `signoff run --only lock,design,bench`, the slice flow through global placement with its early sign-off and floorplan check, the top's synthesis or placement with its early sign-off and floorplan check |
| `make bench` | every testbench run with Verilator, into build/tb |
| `make model` | the Murphi models of the request protocol and the search pipeline (outside CI, about eight minutes) |
| `make cases` | regenerates the vectors in tests/cases from the reference model |
| `make slice-place`, `make slice-abstract` | the slice through placement, and its LEF and Liberty |
| `make top-place` | the top through placement on the slice abstract |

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
