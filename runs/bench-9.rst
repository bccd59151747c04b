bench-9: bench time, mutants on rtl-9, the power run's APB clock and the missing results
=======================================================================================

This round ran the bench on rtl-9 (the restructured final and strip merges
and the reduced request buffer, scheduler, ring configuration and ring
check). All twelve runs passed before and after the changes below, with
``FIGURE requests_per_kcycle 996.5`` and ``FIGURE latency_cycles 11``.

Bench time
----------

Signoff's bench item builds the design and the bench with Verilator in one
pass (verilate on one thread, then ``make -j 4`` at ``-O1``) and then runs
the twelve runs, four at a time. Its logs on 80e4089 split the 64 s of the
item like this:

===============================  ============  ============  ================
Step                             80e4089       this bench    Design alone
===============================  ============  ============  ================
before the build                 7 s           5 s           5 s
verilate                         18 s          20 s          15 s
C++ compile, four threads        28 s          28 s          20 s
twelve runs, four at a time      10 s          9 s           0 s
bench item                       64 s          62 s          40 s
generated C++                    49.3 MB       46.8 MB       43.7 MB
===============================  ============  ============  ================

The last column is a scratch copy whose bench only instantiates the design,
toggles ``req_valid`` and passes every run. With a bench that does nothing
the item still takes 40 s at 4 threads on this machine, so no change to the
bench can bring it under 40 s. The bench's own share is about 4 s of verilate,
8 s of compile and the runs. The item varies a lot on this shared machine:
80e4089 gave 56 to 80 s in four runs within an hour, and this bench 56 to
65 s in three. Signoff's own rule is that the runs take under 40 s
together. ``rtl_simulation_s`` was 24 to 32 s in six of those seven runs and
46 s in one (28 s in CI).

The bench's C++ was larger than it needs to be. Any delay whose length is a
variable (the clock half periods read from plusargs, reset pulse lengths)
makes Verilator evaluate the flops behind every clock gate of the design in
its active region, in 2,269 functions where the design alone needs 46. Every
delay is now a constant, and other lengths are built from constant steps by
``wait_ns``, which brings the count back to 46. The generated C++ shrank by
2.5 MB, and a separate build with the system compiler took 15% less CPU
time (146 s instead of 172 s), but in signoff's item the gain is within the
noise (56 s for both trees in back-to-back runs).

Most of what is left of the bench's compile is its two class packages,
about 250 kB of C++ that compiles slowly. They land in one of the four
compile groups, which then takes 16 s against 11 to 12 s for the others and
the design alone. ``make bench`` now builds with four threads and takes
``TB_ARGS``. No simulated time was cut, and coverage is unchanged.

Timing cases
------------

The cases that tell grant cycles from result times (the claimed-winner
windows, the strip skips, the busy contexts, the head search, the walker
marks, the wide gap and the burst across an enable) compared with fixed
latencies of 11 and slot spacings of 10 cycles. They now take the latency
as the smallest latency of any slot result in the run, and the spacing as
one cycle less, as bench-6 found when the verdict moved from cycle 10 to 11.
On rtl-9 these are 11 and 10, and every run passes as before. The spacing
rule holds for a stage added before the verdict, as in the merges, but not
for one added after it, in the result port, which leaves the spacing at 10.
A pipeline deepened within the bound of 12 was not tried.

Power run
---------

``+apb_half_ns=N`` sets the APB half period of any run, after the run's
default (1.1 ns, or 5 ns for resets). The workload run with the signed-off
APB clock passes and prints the same figure::

    $ make bench TB_TESTS=workload TB_ARGS=+apb_half_ns=5
    workload          2.0 s  BENCH PASS
    FIGURE requests_per_kcycle 996.5

The power item of ``signoff/keta_mrp.toml`` should take
``workload = "test=workload +apb_half_ns=5"``, to which signoff adds
``+period_ns=1.25``.

Mutants
-------

Signoff's check on rtl-9, with the bench of 80e4089 and again at the end
with this bench (build/signoff/mut)::

    PASS  mutants      2 of 2 items passed, 700 s
        note: all: set aside by rule, without proof, and redrawn: 8, 21. ...
        note: survivor 24 (all): rtl/mrp_reset_release.sv:26: u_reset_release.rst_out_n[15] stuck at 1

==========  ==================  ==================  =====
Draw        80e4089             This bench          Bar
==========  ==================  ==================  =====
all         29 of 30 (96.7%)    29 of 30 (96.7%)    85%
control     20 of 20 (100%)     20 of 20 (100%)     70%
==========  ==================  ==================  =====

Coverage is the same in both: lines 1,764 of 1,766 (99.9%) and branches 465
of 467 (99.6%), with the same uncovered points (the default of the register
decode in ``mrp_regs_core`` and the scan branch of the reset synchronizer).

Survivor 24 is the release flop of slice 2, the mutant that T36 in the
resets run was written for. A scratch copy of the RTL with slice 2's
``rst_n`` tied high fails T36 (39 of 96 requests late, a move read of the
stale ``room_move`` granted in the burst), but signoff's mutant is
narrower. In its netlist the mutant sits on the inverted net
``rst_out_n[15]``, and most of slice 2's reset terms read the flop's own
output, so span, gap, full, dirty, the walker marks and the room report
flops are still reset. What the mutant keeps from reset are the terms that
synthesis wrote as ``rst_n & x``: every ring's ``ring_has_rows``, which the
bounds gate then loads from the configuration bus instead of clearing, and
45 flops that load at every ``clk`` edge and so keep nothing of their own
through the reset. The flop's own output is read in 260 places and the
mutated net in 77.

That leaves ``room_full`` of slice 2's rings low after a core reset instead
of high, until each ring is configured. We found no way to see it at the
ports. A ring is used only after its tenant's enable, which configures both
rings in every slice. Before the slices' room reports show the new rings,
the top reads a room bit only for an append granted in the two cycles after
the enable's hold, and such an append is the first of its list, aimed at
slice 0, whose own room bit is reset and decides the spill in the same way
on the design and on the mutant.

That window is a design issue of its own. After a power-on or a core reset,
appends of a tenant accepted while its enable is applied (after the enable
takes effect and before the hold ends) spill into the empty rings, because
the hold ends two cycles before the slices' room reports leave their reset
value. A scratch case on rtl-9 gives::

    enable effective at cycle 107, hold ended at 111, APB write done at 113
    appends accepted at 106 to 109: spilled, sequences 0 to 3
    the same after a disable and enable without reset: appended

The Keta-MRP interface has no row for an enable under traffic, so the bench
does not check this. Holding the tenant for two more cycles, until the room
reports of the new rings are back, would close the window.

Missing results
---------------

The workload's window is 4,000 cycles, and every result missing from the
goal of 1,000 per 1,000 cycles is a cycle in which ``rsp_valid`` is low. A
scratch copy of the bench classified the slot in the verdict stage one cycle
before every such cycle, from the final merge's verdict signals. In every
one of them the verdict stage held a slot that writes no result:

=======  ===============  ==========  ============  ============  ======  ======
Seed     Results per      Cycles      Move read     Continuing    Slots   No
         1,000 cycles     without     and write     search        killed  grant
                          result      slots         slots
=======  ===============  ==========  ============  ============  ======  ======
1        996.5            14          10            4             0       0
2        987.5            50          27            19            4       0
3        968.8            125         92            30            2       1
4        973.8            105         80            21            4       0
5        975.5            98          64            28            6       0
6        957.5            170         114           46            10      0
all      976.6            562         387 (69%)     148 (26%)     26      1
=======  ===============  ==========  ============  ============  ======  ======

Seed 1 is the one the bench and signoff run, and the best of the six. No
result was lost to busy answers, to the result port or to idle grants but
one, so the result port and the scheduler are not the limit. The causes
and what would remove them:

* Moves, two slots each (specification, section Moves). A move read and
  write that use the SRAM cycles other slots leave idle in that slice (an
  append or move of another slice uses only its own slice's SRAMs) would
  need no grant, and would remove about 70% of the loss.
* Continuing slots of lists that span more than four positions in a slice
  (section Search). Reading eight positions per slot, for example with two
  entries in each SRAM word, would let every list of the workload fit one
  slot. This also removes the killed slots, which are
  younger searches of a list squashed when an older one continues.

Without both, the figure stays below 1,000 for any seed whose workload asks
for a move in the window.

Not checked
-----------

The bench item was not brought under 40 s, for the reason above. The power
check itself was not run, and signoff's configuration was not changed. The
timing cases were not tried on a pipeline deeper than rtl-9's. The slice's
mutants check, gate simulation and the sequence run were not run.
