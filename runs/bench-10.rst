bench-10: a tenant enabled under traffic
========================================

The Keta-MRP interface (section Where requests meet) says that requests of a
tenant granted after its enable write completes see both rings empty, so an
append goes on chip unless the quota refuses it, after a reset as after a
disable. bench-9 found with a scratch probe that appends accepted around an
enable after power-on spill on the current RTL. This round turns that into a
case of the registers run (T37). On the current RTL the case fails, as
expected until the RTL is corrected.

The case
--------

Tenant 11 gets one-row rings (rows 104 and 105) and a quota of 100 while it
is disabled. The engine then keeps ``req_valid`` high with the tenant's
appends, alternating the two lists, from two cycles before the CONTROL write
until 24 cycles after it completes. The appends granted before the enable
takes effect return error, the four that wait in the tenant's places through
the enable's hold are its first grants, and the appends behind them are
answered busy and resent. Every append that is neither error nor busy must
be appended, at least four must be, and every appended entry must be hit by
a later search. SPILL and STATUS are read at the end. The case runs once
for the tenant's first enable after power-on and once after a disable,
with both rings filled to their 32 positions before the disable, so the
slices' room reports show full rings when the enable comes.

The engine follows the enable as it follows a disable under traffic. A
request accepted while the write is open may return error until the first
result of the tenant that sees the enable, and the reference model is
enabled at that result.

Results
-------

On the current RTL the first append not on chip is the first append after
the enable took effect::

    enable after power-on: write completed at cycle 6449, 90 acceptances (40 after it): 42 error, 21 busy, 0 appended, 27 spilled
    ERROR cycle 6521: enable after power-on: the first append not on chip was accepted at cycle 6442 (-7 from the write's completion), granted about cycle 6452 (3), and returned id 108 spilled tenant 11 op 2 handle b000036d seq 0
    enable after a disable: write completed at cycle 6888, 89 acceptances (39 after it): 41 error, 21 busy, 0 appended, 27 spilled

The four waiting appends spill, which puts the tenant in spill state, so
every resent append spills behind them. The run ends with 64 errors, and
every other run passes.

A scratch copy of the RTL in the build folder (not committed) holds the
tenant in the ring configuration's ``config_hold`` for N more cycles after
both rings are sent. At the bench's APB clock (2.2 ns) the registers run
gives:

=============  ==================  ==================  ===============
Extra cycles   After power-on      After a disable     Registers run
=============  ==================  ==================  ===============
0 (RTL)        27 spilled          27 spilled          fail, 64 errors
1              27 spilled          27 spilled          fail, 64 errors
2              27 spilled          27 spilled          fail, 64 errors
3              27 appended         27 appended         pass
4              27 appended         27 appended         pass
6              34 appended         34 appended         pass
=============  ==================  ==================  ===============

At the bench's APB clock the case needs a hold of 3 more cycles. With 3,
all twelve runs pass with ``FIGURE requests_per_kcycle 996.5`` and
``FIGURE latency_cycles 11``, as on the current RTL. The four waiting
appends are answered 20 cycles after acceptance with and without the longer
hold, so the hold's extension did not move their grants at the ports.

Three cycles are not enough in every phase of the APB crossing. The
registers run was repeated with other APB half periods (``+apb_half_ns``),
each of which gives both enables other phases against ``clk``:

================  =========  ==========  ==========
APB half period   RTL        3 cycles    4 cycles
================  =========  ==========  ==========
1.1 ns (bench)    fail       pass        pass
1.3 ns            fail       fail        pass
1.7 ns            .          pass        pass
2.3 ns            .          pass        pass
3.1 ns            fail       fail        pass
4.3 ns            .          pass        pass
5.0 ns (spec)     fail       fail        pass
6.7 ns            .          pass        pass
9.1 ns            fail       fail        pass
================  =========  ==========  ==========

A dot marks a run that was not made. The RTL should therefore hold the
tenant for at least 4 more cycles. Every phase tried passed with 4, and so
did all twelve runs. The case itself runs at the bench's APB clock, where 3
would pass. A scratch copy of the run that enabled four tenants after
power-on, starting each write two to five cycles after the first append,
passed with 3 in all four, so shifting the write by whole ``clk`` cycles
did not reach a failing phase, and that copy was not kept.

The second half fails only because its rings were full at the disable. A
scratch copy of the bench without the appends that fill them passes that
half on the current RTL (27 appended) and still fails the first, as the
probe of bench-9 found. A full ring leaves ``room_full`` set in its slices'
room reports as a reset does, and the same 3 cycles close both halves, so a
disable and enable of a tenant whose rings were full opens the same window
as a power-on.

Bench time
----------

The case adds about 650 cycles to the registers run, which ends at 9 us of
simulated time instead of 8 us. The twelve runs together take about 145 us,
so the total is about the same. On one thread the registers run took 2.3 to
3.9 s of wall time in this round, on a machine whose load varies.

Not checked
-----------

An append accepted before the write completes that returns error after an
earlier one saw the enable is caught, but an error at the end of the
write's window is not, because the case cannot tell from the ports whether that
append was granted before the enable took effect. The case was not run
after a core reset in mid-run (a power-on drives the same ``rst_n``). The
phases above were tried only on the scratch copy, not as part of the run.
Signoff's bench item, mutants and coverage were not run.
