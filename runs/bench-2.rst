bench-2: mutants, the resets run on the Yosys netlist, and run time
==================================================================

The mutants check builds the testbench around the design as Yosys reads it.
With no mutant on, the resets run failed there and passed on the RTL::

    error run: with no mutant on, run test=resets of keta_mrp_tb does not pass on the
      RTL as Yosys reads it: BENCH FAIL 16 errors, first at: read of 284: apb_pslverr 1

The design was right and the bench had a race. Its APB master was a loop of
event waits on ``apb_clk``. In the RTL build Verilator resumed that loop after
the slave's flops had taken the edge, so the master saw ``apb_pready`` one
edge early, ended each access before the slave saw it end, and left the
slave's done or error flop standing until the next access. Every access after
a core reset therefore started one ``apb_clk`` cycle late. In the netlist
build the master sampled correctly, and a read posted as soon as ``req_ready``
rose after a core reset started at the second ``apb_clk`` edge after
``rst_n`` rose. The APB side still sees the core in reset at that edge
through its synchronizer, so the read was answered with ``apb_pslverr``, as
the design intends.

We made the master a plain clocked block, which samples before the edge in
every build, and gave the bench a model of the APB side's view of the core
reset. An access that starts at one of the first two ``apb_clk`` edges after
``rst_n`` rises must now end with ``apb_pslverr`` and read 0, and any later
one must not. After a core reset the bench reads tenant 12's QUOTA at once,
which meets that window in 19 of the 25 phases of the write loop, and again
once the window has passed. With the window check set to one edge or to three
edges the run fails. The Keta-MRP specification, section Resets, now gives the
window and the 40 ns that firmware waits before its first access, and the
Keta-MRP interface, section Registers, refers to it. The two write loops post
their access half an ``apb_clk`` cycle before the edge that starts it, so no
test posts in the same step as the master.

Mutants
-------

With the race fixed, the check ran to its end and fell short of the bar for
all modules. We answered the survivors with these checks:

==========================================================  =============  ==============
Check                                                       Run            Mutants caught
==========================================================  =============  ==============
two back-to-back searches whose second takes the younger    burst          7
match of one slice ahead of the only match of the other
slice of its pair, for every pair and both sides
every place for waiting requests taken behind a held spill  spill          22
port, and the place taken again when a quota of one lets
exactly one append go
16 tenants on two-row rings at bases with most bits set,    mixed          0, 3, 5, 27,
five entries a slice before any match, each fifth entry                    28, 90
searched twice, then 5,000 cycles of in-order and
out-of-order traffic on every ring
==========================================================  =============  ==============

==========  ==================  ==================  =====
Draw        Before              After               Bar
==========  ==================  ==================  =====
all         20 of 30 (66.7%)    27 of 30 (90%)      85%
control     15 of 20 (75%)      16 of 20 (80%)      70%
==========  ==================  ==================  =====

Two mutants of the first draw were set aside by rule (a RAM's chip enable
stuck and a scan enable of a clock gate) and redrawn. These survive:

* 18, bit 0 of one context's ring inverted in ``ring_busy``. The context then
  marks the other list of its tenant busy. This only lets a reissue or move
  read of the list start while that one context holds a search of it, and no
  run we could afford reaches a result that depends on it.
* 26, the reset term lost from one span clock gate. The span of a ring that
  has no rows is never read, and configuring the ring clears it, so we know of
  no input sequence that shows it. The proof did not finish in its minute.
* 30, bit 2 of the retired ring lost in slice 1's gap read. A wrong gap only
  asks for or withholds a move, which changes timing but no result.
* Control mutants 93 and 108 (the reissue link of buffer places 26 and 24),
  98 (one tenant's move state) and 107 (tenant 6's reissue checking the wrong
  list). Each needs two squashed searches of one tenant with a particular
  buffer place or list, and the twice-sent searches did not reach them.

Run time
--------

Most of the time went into register accesses at the 10 ns ``apb_clk``, about
45 ``clk`` cycles each, and the vector sets alone make about 600 of them.
``apb_clk`` now keeps its 10 ns only in the resets run, whose checks count its
cycles, and runs at 2.2 ns elsewhere, where an access takes about 15 cycles.
The figures below come from both benches run back to back on the same loaded
machine (CPU seconds, so only the ratio means much):

==============  ===============  ===============
Run             Before           After
==============  ===============  ===============
workload        9 us, 2.9 s      7 us, 1.9 s
latency         4 us, 0.9 s      3 us, 0.8 s
burst           3 us, 0.7 s      3 us, 0.8 s
long_list       10 us, 2.5 s     8 us, 2.2 s
room            3 us, 0.8 s      1 us, 0.4 s
results_stall   6 us, 1.5 s      4 us, 1.1 s
spill           5 us, 1.2 s      4 us, 1.1 s
busy            8 us, 2.0 s      5 us, 1.5 s
registers       17 us, 5.5 s     7 us, 2.1 s
resets          29 us, 7.4 s     25 us, 6.2 s
vectors         58 us, 17.1 s    26 us, 7.8 s
mixed           12 us, 3.5 s     18 us, 5.7 s
all             164 us, 46.1 s   111 us, 31.7 s
==============  ===============  ===============

The bench check reported ``rtl_simulation_s`` 37.6 for the twelve runs on
that machine. ``FIGURE requests_per_kcycle`` stays at 996.5 over the same
4,000-cycle window, and ``FIGURE latency_cycles`` at 11.

Coverage and gate simulation were not run again. The resets run still takes
a quarter of the time, and the ring turnover in mixed is the price of
mutants 27 and 28, which survive at 4,000 cycles.
