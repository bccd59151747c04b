throughput-2: lists matched out of order
========================================

The goal is one request per cycle for lists of up to 32 entries, whatever
the order in which their entries are matched. The workload run does not
show that, because its targeted searches take the list's oldest entry 70%
of the time. We added the order run (``+test=order``, ``make
bench-order``), whose searches take an entry of their list at random, and
measured it on the RTL of c582e85, which is the frozen RTL of 4f561a5,
with the bench of 19d18f9. It stays outside the twelve runs of
design.json, as the sequence run does.

The run configures twelve tenants, tenant t with its posted ring at base
row 8t and its unexpected ring at 8t + 4, four rows each, with the reset
QUOTA and QUANTUM. In every cycle it offers one request, for a tenant
drawn at random and one of its two lists. The request is an append when
the list is empty, or at even odds while the list holds fewer than 24
entries, and otherwise a search for an entry of the list chosen at random.
Keys are unique (context t, source the list, a counting tag) and carry no
wildcards, so every search hits exactly one entry. A tenant that gets a
busy answer is left out of the draw until its resends are answered.
Results other than busy are counted over 30,000 cycles after 3,000 cycles
of warm-up. Every result is checked against the reference model as in the
other runs. With ``+oldest`` every search takes its list's oldest entry.

Result
------

Seed 1 printed::

    order seed 1     21.6 s  BENCH PASS
    order: in the 30000-cycle window 23664 results, 903 busy answers after 723 refusals, rsp_valid low in 5433 cycles
    order: in the window req_ready was low in 5433 cycles with a request offered, and no request was offered in 0
    order: 1338 of 11786 searches in the window met a slice with more than 4 live entries of the list
    FIGURE requests_per_kcycle_any_order 788.8

and over the four seeds ``order: 806.7 results per 1000 cycles over 4
seeds``. With ``+oldest`` every seed printed
``FIGURE requests_per_kcycle_oldest 1000.0``, with no busy answer and
``req_ready`` high throughout.

The slot columns come from a scratch copy of the bench that classified
the slot in the final merge's verdict stage in every cycle, as in bench-9.
That copy reads inside the design and is not committed, and its window was
one cycle shorter.

====  ==========  ======  ======  ==========  ======  ==========  ======  ========
Seed  Any order   Busy    Busy    Cycles      Move    Continuing  Killed  Oldest
                  a run   in the  without     slots   slots       slots   first
                          window  a result
====  ==========  ======  ======  ==========  ======  ==========  ======  ========
1     788.8       936     903     5,433       4,448   1,725       162     1000.0
2     836.8       939     901     3,996       3,630   1,136       132     1000.0
3     798.9       978     951     5,083       4,330   1,529       175     1000.0
4     802.5       908     897     5,027       4,174   1,586       163     1000.0
all   806.7                                   72%     26%         3%
====  ==========  ======  ======  ==========  ======  ==========  ======  ========

Where the results go
--------------------

The scheduler grants a slot in every cycle, and no cycle of the window had
an empty verdict stage. Out of order, though, about one slot in five writes
no result. On seed 1, 4,448 slots are the reads and writes of 2,224 moves,
1,725 are continuing search slots and 162 are slots of younger searches
already squashed behind a continue. Matches out of order leave retired positions behind a
live head, which the walker cannot pass, so spans outgrow the live count
and the slices ask for moves. They also leave some slices with five or
more live entries of a list, which one slot cannot read (7% to 11% of the
searches, by the reference model when the search was offered). With
every search taking the oldest entry, each list stays in append order at
no more than three entries a slice, and every slot writes a result.

With slots for about 0.8 results per cycle and a request offered in every
cycle, requests wait. In the scratch copy ``req_ready`` fell on the limit
of 16 waiting requests in every low cycle of seeds 1 and 2 but two each,
in which the 28 places were full instead. A tenant whose four waiting places are full
gets a busy answer. Over the four seeds the tenants with four requests
waiting spent 49% of those cycles waiting their turn behind other
tenants' slots, 27% behind a move slot of their own or with the head
request held for a move of its list, 7% behind a continuing search or a
reissue of their own, and 17% in the cycle of their grant.

Busy answers take no slot. They fill result port cycles that had no
result, and in every run the window's results, busy answers and cycles
without a result add up to its 30,000 cycles. Stopping a tenant only once
the engine has checked its older results, as the engine's own hold does,
gave 3,840 busy answers on seed 1 and about the same figure (799), so the
busy answers cost no results. The figure is set by the move and
continuing slots. Moves beside other slots (throughput-1) would remove at
most the move slots, 72% of the loss here, and were not tried on this
run.

Not checked
-----------

Only four seeds were run, and the busy and slot counts of the scratch copy
were not repeated on the committed bench. Later RTL was not measured,
and ``make bench-order`` repeats the measurement on it. Signoff's bench
item does not run the order run. The twelve runs pass with ``make bench``
as before, with ``FIGURE requests_per_kcycle 996.5`` and ``FIGURE
latency_cycles 11``.
