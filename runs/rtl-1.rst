rtl-1: five defects of the frozen RTL, and a sixth found on the way
====================================================================

Five defects of the RTL frozen at 4f561a5 were shown at the ports (the
fifth by reading the RTL and constraints). Each got a mend and a case of
the testbench, or for the fifth a check of its own, that fails on the
frozen RTL and passes after the mend. Reading the RTL after the third mend
showed a sixth, which has its own mend and case. All of it is merged at
23dbe51 (RTL, bench, documents). The slice's RTL did not change. None of
this RTL has been laid out yet.

Defects and mends
-----------------

======  ==========================================  ==========================  ======
Defect  Cause                                       Mend                        Case
======  ==========================================  ==========================  ======
1       ``req_ready`` fell at 16 waiting requests,  ``req_ready`` on free       T43,
        and appends held for a spill word count     places alone (348de46),     T31
        as waiting, so four tenants spilling into   and a busy rule that keeps
        a stalled stream closed the port to all     the requests beyond each
                                                    tenant's first to 12
                                                    (74146af, 80621cc)
2       a clear applied only when the written       a refused clear holds the   T44,
        count equalled the spill count at that      tenant's waiting head       T13
        cycle, and every append granted while the   until its next clear is
        write crossed spilled and moved it          applied (d71d944)
3       a search squashed before a disable and      a drain flag from the       T45
        reissued after the enable read the          start pulse holds the
        emptied ring with its old bound             tenant's appends while its
                                                    older searches run, and
                                                    restarts their next slots
                                                    as first slots (eda06b5)
4       spill state set at the grant, its count     the registers see a state   T46
        written a cycle later, both read as they    just entered only once its
        stood                                       count is written (ff78350)
5       the APB reset's synchronizer output,        one flop on ``clk`` for     ``make
        cleared from the pin at any time, fed       every core use, and the     apb-reset-
        ``start``, ``request_seen`` and the copy    pin bounded at one ``clk``  check``
        gate's enable directly                      period (d4da0d9)
6       a hit of a slot granted in the seven        that hit keeps its result   T47
        cycles before a start pulse retired an      and sends no retire
        entry after the slices had emptied the      (f80fefb)
        ring, which then counted a retired
        position that was not there
======  ==========================================  ==========================  ======

The busy rule of defect 1 went through two forms. The first (74146af)
refused a tenant with one request waiting once 12 waited in all, which
also refused ordinary load: the workload fell from 994.8 to 986.2 results
per 1,000 cycles on its seed. The rule now counts only the requests
beyond each tenant's first, so the tenants' waiting requests hold at most
12 + 15 = 27 of the 28 places, and it refuses nothing in the workload.
With tenants 0 to 14 spilling into a stalled stream, tenant 15's append
was accepted three cycles after its offer and answered in 11 (a scratch
test from the defect's input, also run with 4 and 7 spilling tenants).

The check of defect 5 reads the RTL with Yosys and the func constraints.
On 4f561a5 it printed six loads of the synchronizer's output
(``acknowledge``, ``request_seen``, ``state``, both request synchronizer
flops and ``u_copy_gate``'s enable) and a bound of 10,000 ps against a
1,250 ps period, and failed. After the mend::

    pass  the core takes the synchronized apb_rst_n from one plain flop on clk (1 load: u_regs.u_core.apb_rst_seen_n ($dff D))
    pass  the paths from apb_rst_n into clk are bounded at one clk period (1250 at line 79, period 1250)
    check_apb_reset: pass

Its bad case fails both faults.

Each new case failed on the frozen RTL, for example::

    ERROR cycle 4288: appends of tenant 10 behind four spilling tenants: no result 400 cycles after the offer (not accepted), req_ready 0
    ERROR cycle 4725: spill clear with an append every 16 cycles: SPILL still shows spill state after 2 clears, each refused
    ERROR cycle 8553: search across a disable and enable: B answered id 44 hit tenant 0 op 0 handle 00005000 seq 0, an entry appended after B was accepted
    ERROR cycle 5377: SPILL read racing a spill: append offered at offset 2, SPILL reads 80000002, expected 00000002 or 80000003

and T47 failed with nine errors on eda06b5, where a retire counted in the
emptied ring made the slice ask for a move that was not due.

Figures
-------

=====================================  ==============  ==============
Figure                                 4f561a5         23dbe51
=====================================  ==============  ==============
workload, seed 1 (per 1,000 cycles)    996.5           994.8
workload, seeds 1 to 6                 976.6           972.6
order run, seeds 1 to 4                806.7           811.0
latency (cycles)                       11              11
logic cells at synthesis               41,806          42,164
logic cells, strip rewrite (64126e9)                   41,804
mutants, all and control               29/30, 20/20    29/30, 20/20
lines and branches covered             99.9%, 99.6%    99.9%, 99.6%
=====================================  ==============  ==============

The workload's seeds 3 and 6 lost 13.3 and 20.0 results per 1,000 cycles
against the frozen RTL, from the changes of defects 1 and 2 together before the busy rule
(d71d944 gives the same figures). Mutants and coverage are those of
signoff's function checks on 23dbe51 (the survivor is slice 2's reset
release, survivor 24 of bench-9 under a new number), which also note that
the twelve runs took 54 s. The logic cells are signoff's size
check on the flow's synthesis with the slices boxed::

    FAIL  size         1 of 2 items passed, 24 s
            fail cells: 42164 cells (at most 42000), buffers and ties aside; 28000 planned
    figures: synth_cells=45412 logic_cells=42164 registers=12803

ABC's mapping has moved by up to 300 cells between syntheses of one RTL;
the register block's mends alone had given 41,524 by the same count. The
strip merge's stage 8 then read its bound through one AND-OR tree over the
four candidates instead of a read of the third kept candidate and a
multiplexer (2bab7b0). Yosys proved each of the four strips equal to the
old one (``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq 5``,
``equiv_status -assert``, 788 points, and a wrong select was refused), and
the size check on 64126e9 passes::

    pass cells: 41804 cells (at most 42000), buffers and ties aside; 28000 planned
    figures: synth_cells=45067 logic_cells=41804 registers=12803


Survivor 12 and T48
-------------------

On 64126e9 signoff's function checks gave 28 of 30, with survivor 12,
``rtl/mrp_strip_merge.sv:269: '!(|third)' stuck at 0, in the logic of
u_strip_merge0.hidden_select``. The strip rewrite moved the draw onto
logic that the old code had too: the bound a strip passes on when both
candidates of a slice are claimed and its third match is flagged. With
the mutant the pair's bound reads 0, so a search that should complete
with another pair's entry is squashed and reissued, and the reissue takes
the same entry later. T48 in the burst run builds that case for every
slice on the lists of tenants 14 and 15 and checks that the third search
hits its entry at the run's base latency. A scratch copy of the RTL with
the condition held at 0 in strip merge 0 fails it (slice 0's third search
answered hit seq 162 after 23 cycles instead of 11), and the case adds 626
cycles to the burst run. On af440d3 signoff's function checks give 29 of
30 and 20 of 20 again, with survivor 23 (slice 2's reset release, survivor
24 of bench-9), lines 99.9% and branches 99.6%, and note that the twelve
runs took 56 s.

Open
----

* The bench's twelve runs took 51 to 59 s inside signoff on this machine,
  loaded with a detailed route, against the 40 s that the bench rules ask.
* T46 catches the torn read at one offset of the APB phase, which depends
  on the present crossing and pipeline, so a later RTL change could move
  the race out of its sweep.
* Found by reading and not mended: a search of a disabled tenant can still
  retire into rows that firmware has given to another tenant meanwhile,
  because the enable's ring check ignores the rings of disabled tenants.
* The Murphi protocol model keeps the old limit of waiting places and does
  not model the busy rule or the clear's hold; ``make model`` was not run.
