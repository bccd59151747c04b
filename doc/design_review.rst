Keta-MRP design review
======================

The plan of Keta-MRP was reviewed before design work by working concrete
cases through it. Findings R1 to R12 come from the review of the
architecture, and S1 to S5 from a second review of the plan. Each fix now
stands in the Keta-MRP specification, and the runs are the testbench runs
of its section Test plan, where the case numbers (T) are listed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Messages matching the same receives arrive back to back, each reads
       the previous winner as valid, conflicts and squashes its successors,
       and the list completes one search per 9 to 11 cycles.
     - serious
     - Slices report their two oldest matches, the final merge skips the
       winners of the last six slots, and a search is squashed only when a
       slice may hold an older unreported match.
     - burst (T3, T4, T5)
   * - R2
     - Eight of forty receives matched out of order leave spans of five
       positions, so every search takes two slots, and one rare-tag receive
       at a head fills its ring behind retired positions.
     - serious
     - Head walker, and move slots that rewrite a live head entry at the
       tail with its sequence unchanged.
     - long_list (T6), room (T7)
   * - R3
     - The append count and spill decision were taken at acceptance before
       room reports were fresh, and an append could wait for room behind its
       own tenant's searches.
     - serious
     - Count, spill decision and bound are taken at the grant, room reports
       arrive within five cycles, before the list's next append to that
       slice, and an append never waits for room.
     - room (T8)
   * - R4
     - Slot k read from the current head, and a retire between slots moved
       the head so a position was never read.
     - serious
     - The context stores each slice's head at the first slot and slot k
       reads from start + 4k.
     - long_list (T9)
   * - R5
     - With ``rsp_ready`` low, granted appends and error results reached a
       full result queue at cycle 10, where the pipeline cannot stall.
     - serious
     - Every request reserves a result place before it can produce a result
       (at acceptance since S3).
     - results_stall (T10)
   * - R6
     - ``rst_n`` asserted just before an edge with ``req_valid`` and
       ``req_ready`` high lost a request, and with 15 waiting two more
       were accepted after the sixteenth.
     - serious
     - ``req_ready`` and ``apb_pready`` are forced low by the reset pins and
       ``req_ready`` counts the requests in the port pipeline.
     - resets (T11), busy (T12)
   * - R7
     - A spill clear written while an append was still in the streamer let
       a later append go on chip ahead of it.
     - serious
     - SPILL_CLEAR carries the drained spill count and is refused if an
       append has spilled since.
     - spill (T13)
   * - R8
     - A long-lived entry 2^23 or more behind the bound compared as newer
       than every bound.
     - serious
     - An entry read 2^22 or more behind its bound sets list-full and the
       list's appends spill.
     - sequence, run on its own (T14)
   * - R9
     - A reset of one domain during a register access hung the bus, lost a
       write reported as done, or loaded half-reset address and data.
     - serious
     - Resets clear only request and acknowledge flops of the crossing, a
       pending access that the core has not answered completes with
       ``apb_pslverr`` within two ``apb_clk`` cycles, and each reset is held
       at least 20 ns.
     - resets, registers (T15, T26)
   * - R10
     - A tenant with a quantum of 0 or a stalled spill stream filled the
       shared buffer and stopped every tenant.
     - serious
     - A quantum of 0 is refused, and a tenant may hold four waiting
       requests, or one once 12 wait behind the tenants' first ones, later
       ones being answered busy until the first refused id is resent.
     - busy, spill (T16, T31), registers (T17)
   * - R11
     - Port flops far from the clock pin seemed to miss the output budget.
     - none
     - Budgets count from the top's mean clock arrival, so insertion delay
       cancels. Port flops must sit within 30 ps of that mean.
     - sign-off timing and clock checks of the top
   * - R12
     - Minimum delays taken from the farthest instance fail the hold check
       of the nearest in context.
     - minor
     - One budget set, maximum delays from the farthest instance and minimum
       delays from the nearest.
     - in-context budget check of every instance in flat timing
   * - S1
     - A two-slot search keeps a receive in its running best that an older
       search has won, and after the six-slot record has moved on it wins
       the same receive.
     - serious
     - A search that needs more slots while an older search of its list held
       a context at its first slot is squashed and reissued with an empty
       running best. The pipeline model reproduces the case without the rule.
     - burst (T18)
   * - S2
     - Searches squashed behind a long search have lost their contexts and
       find the buffer full, so they are never reissued or answered.
     - serious
     - Every search keeps its buffer place until its final verdict, and the
       buffer has 16 + SEARCH_CONTEXTS places counted in ``req_ready``.
     - long_list (T19)
   * - S3
     - With every result credit held, a fifth request of a tenant is
       answered busy but has no result place, so the answer is lost and the
       tenant is refused for good.
     - serious
     - A result place is reserved at acceptance for every request, busy
       included, and ``req_ready`` falls when none is left.
     - results_stall (T20)
   * - S4
     - A move reads the head entry and writes it at the tail in the next
       cycle, which belongs to another slot's SRAM read.
     - serious
     - A move is two slots, a read and at least two cycles later a write,
       with no other slot of the list between them.
     - long_list, workload, mixed (T21)
   * - S5
     - Forty entries with the second to fourth position of every slice
       matched leave spans of five and two live per slice, no move is asked
       for, and every search takes two slots.
     - serious
     - A slice also asks for a move when a span of more than four holds four
       live entries or fewer, and the list gets no new search until the
       move is done.
     - long_list, mixed (T22)

The model checking of the specification found four more faults in the rules
as first written, which are fixed there and covered by cases T18 and T23 to
T25: the S1 case itself, the release of a squashed search's context while
its slot still writes it, a move write in a full ring that did not advance
the head, and a full ring of live entries that asked for moves forever.
