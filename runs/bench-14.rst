bench-14: a core reset of a tenant in spill state (T50)
=======================================================

Commit a8cea9e, RTL of rtl-2 (7769ce6), unchanged.

The fault
---------

The tenant state's spill flags take their reset value in the reset arm of
the spill state's process in ``rtl/mrp_tenant_state.sv``. With the
assignment in that arm left out, every function check in CI passed on
6381aa0, because no run read a tenant's SPILL between a core reset and the
tenant's next enable. The enable's start clears the flag, so the fault only
shows in that window. There it is seen at the ports: after a core reset, a
tenant that was in spill state before the reset still reads spill state in
bit 31 of SPILL, and the specification (section Resets, Core reset alone)
says that all tenant state returns to its reset values. Signoff's draw of
mutants on the top holds no mutant of that line. The RTL is not changed.

The case
--------

T50 closes the resets run, after T36. Tenant 7 is configured at QUOTA 0 on
rings of four rows and offers two appends. Both must be answered as
spilled, and a direct read of SPILL must return spill state with count 2
(``80000002``). If either fails, the case says that it tests nothing. A core
reset of the specified length follows. Once ``req_ready`` is high and the
APB side has seen the release, SPILL, STATUS and CONTROL of tenant 7 are
read and compared with the reference model, which holds their reset values
after the reset. The case adds about 400 cycles (0.5 us) to the
run's 20 us.

Seen to fail
------------

A scratch copy of the RTL in the build folder had the reset arm's
assignment to the spill flags replaced by an empty statement, and the bench
was built on it with ``make bench-build`` and a ``TB_BUILD`` and ``TB_RTL``
of its own. Its resets run, seed 1, fails at the first read after the
reset::

    ERROR cycle 16175: read of 1f4: got 80000000, expected 00000000
    BENCH FAIL 1 errors, first at: read of 1f4: got 80000000, expected 00000000

Address 1f4 is tenant 7's SPILL. The count reads 0 because the count's
cleared flag is still reset, and only the spill state bit survives. The
same run passes on the RTL.

Runs
----

``make bench`` on a8cea9e, all twelve runs, beside the CI run below:
every run passes, in 64 s, with the resets run at 7.2 s, ``FIGURE
requests_per_kcycle 994.8`` and ``FIGURE latency_cycles 11``.

CI on a clean clone of a8cea9e passed, 9 of 9 steps, in 19 minutes.
Its function checks (signoff's lock, design, bench, coverage and mutants on
the top) gave:

=====================  ============================================
Item                   Figure
=====================  ============================================
bench                  16 of 16 items, runs 45 s in all
coverage, lines        1,845 of 1,847 (99.9%)
coverage, branches     484 of 486 (99.6%)
mutants, all           29 of 30 (bar 85%)
mutants, control       20 of 20 (bar 70%)
=====================  ============================================

The top's survivor is ``u_reset_release.rst_out_n[15]`` stuck at 1
(``rtl/mrp_reset_release.sv`` line 26), numbered 23 in this draw, the
survivor argued in bench-9 and kept in bench-13. Coverage misses the default arm of a case in
``rtl/mrp_regs_core.sv`` and the scan arm of ``rtl/mrp_reset_sync.sv``, as
before.

The slice's function checks (signoff's lock, design, bench, coverage and
mutants on ``mrp_slice``) ran on the same bench beside CI, in
build/signoff/slice-function: all five passed, runs 51 s in all, coverage
513 of 513 lines and 76 of 76 branches, mutants 26 of 30 and 18 of 20 with
survivors 1, 14, 17, 28, 92 and 102 as in bench-13.

Not run
-------

Gate simulation, the four-state check of the netlists and both levels'
full sign-off were not run on this bench. The sequence run was not run.
The scratch copy was tried only with the resets run.
