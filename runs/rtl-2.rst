rtl-2: a disabled tenant's work on rows given to another tenant
================================================================

On the RTL of 64126e9 a search of a disabled tenant that was granted before
its disable kept running on the tenant's old rings in the slices. Once
firmware had given those rows to another tenant, the search's late retire
could clear the valid bit of the new tenant's first entry in that position,
since valid bits are kept by index only, and its continuing slots could
read the new tenant's entries. A move of the disabled tenant that was
still open could write there as well. Firmware has no way to see when a
disabled tenant's searches end, so no rule for firmware can mend this.

Mend
----

The register block now holds a write of 0 to CONTROL's enable bit until the
tenant's granted work has ended. The top ORs the context table's ring view,
the request buffer's reissue list and the move control's state into a busy
flag for each tenant, and the register block waits in a drain state until
that flag has been clear for 16 cycles in a row, which also covers the last
retire, append or move write on its way to the slices. Once the disable
has completed nothing of the tenant reads or writes the slices, so its
rows may go to another tenant at once, and its own next enable finds
nothing of it in flight.

That made three mechanisms of rtl-1 unreachable, and they were removed:
the scheduler's drain flag after an enable and the restarts of its next
slots, the final merge's window of dropped retires after a start pulse,
and the move control's reset of a tenant's move state at its start pulse.
The interface's CONTROL row and its table of requests that meet, and the
specification's section on the enable and ring configuration, describe the
drain.

Cases
-----

T49 (``registers`` run) disables tenant 0 while its search S of an
eight-slot list runs, enables tenant 1 on a one-row ring at the row of S's
only match K, and offers tenant 1's first append so that it is granted four
cycles after the slot of S that reads K. It then searches for each of
tenant 1's eight entries. A sweep of that lag from -1 to 9 on the RTL of
64126e9 lost the entry at every lag from 1 to 7. On that RTL the case
fails::

    ERROR cycle 10487: retire after a handover: append 0 of tenant 1 answered
      appended, but its search answered id 195 miss tenant 1 op 0 handle
      10000c92 seq 0

and on the mend it passes, with S answered 82 cycles after its acceptance
and tenant 1's first append accepted 156 cycles after S.

T45 had checked that its long search A was still running when the enable
completed, a situation that the drain no longer allows. It now checks that
the disable completes only after A and the search B behind it have been
answered, and, as before, that B never takes an entry appended after the
enable. On the RTL of 64126e9 it fails (``the disable completed at cycle
8246 before A and B were answered``), and on the mend it passes, with the
disable done 25 cycles after B's answer. T47 keeps its checks, and its
search now hits before its disable completes.

The testbench's APB watchdog of 400 ns does not apply to a disable, which
gets 100 us.

Checks
------

On the mend with T45's new check but before T49 was added, signoff's
function checks (``--only lock,design,bench,coverage,mutants``, ``-j 2``,
beside a detailed route) passed: lines 99.9% (1,845 of 1,847, the two left
being the register block's default state), branches 99.6%, mutants 29 of
30 and 20 of 20, the survivor being slice 2's reset release as before, and
the twelve runs took 46 s. With T49 the twelve runs pass in the bench of
the Makefile (``make bench``), in 57.5 s beside the same route, and CI
passed on 7769ce6 in 13 minutes, with the same function figures (the
workload at 994.8 results per 1,000 cycles, latency 11 cycles, and the
twelve runs in 46 s). The order run (``make bench-order``) gives 811.0
results per 1,000 cycles over seeds 1 to 4, as on rtl-1.

signoff's size check on the flow's synthesis of the mend, with the slices
boxed (``make top-netlist`` in a build folder of its own, then ``--only
size``)::

    pass cells: 41723 cells (at most 42000), buffers and ties aside; 28000 planned
    figures: synth_cells=45041 logic_cells=41723 registers=12800

against 41,804 logic cells and 12,803 registers on 64126e9.

Not run on the mend: its layout, and with it gate simulation, equivalence,
the rtl, structure and crossings checks, and the Murphi models, which have
no enables.
