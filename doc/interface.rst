Keta-MRP interface
==================

Keta-MRP is seen from outside through four interfaces: the request and
result streams of the transport engine, the spill stream to host DMA, and
the APB register port. All streams are valid/ready: a transfer takes place
at a rising edge of ``clk`` where both valid and ready are high, and valid
with its data is held until that edge. This document gives what verification
needs at each port, the formats, the registers and the outcome wherever two
requests meet on one entry, list or resource.

Clocks and resets
-----------------

=============  =====  ======================================================
Port           Dir    Description
=============  =====  ======================================================
clk            in     core clock, 800 MHz (1.25 ns)
rst_n          in     core reset, active low, asserted asynchronously
apb_clk        in     register clock, 100 MHz, asynchronous to ``clk``
apb_rst_n      in     register interface reset, active low, asynchronous
=============  =====  ======================================================

Each reset is released inside the block through a two-stage synchronizer in
its own domain. ``req_ready`` is forced low while ``rst_n`` is low, without
waiting for a clock edge, and ``apb_pready`` is forced low while
``apb_rst_n`` is low. The minimum reset lengths and the behaviour of a reset
of one domain alone are given in the specification, section Resets.

Ports
-----

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
req_valid              in     1      request valid
req_ready              out    1      request ready, from a flop
req_data               in     112    request word
rsp_valid              out    1      result valid, from a flop
rsp_ready              in     1      result ready
rsp_data               out    64     result word
spill_valid            out    1      spill word valid
spill_ready            in     1      spill word ready
spill_data             out    128    spill word (entry format)
apb_psel               in     1      APB select
apb_penable            in     1      APB enable
apb_pwrite             in     1      APB write
apb_paddr              in     12     APB byte address
apb_pwdata             in     32     APB write data
apb_prdata             out    32     APB read data
apb_pready             out    1      APB ready
apb_pslverr            out    1      APB error
apb_irq                out    1      interrupt, level, on ``apb_clk``
scan_en                in     1      scan shift enable and clock gate test enable
scan_mode              in     1      scan test mode (reset control from the pins)
scan_in                in     21     scan chain inputs
scan_out               out    21     scan chain outputs
=====================  =====  =====  ==========================================

Request word
------------

===========  =======  =========================================================
Field        Bits     Description
===========  =======  =========================================================
opcode       111:110  0 search posted, 1 search unexpected, 2 append posted,
                      3 append unexpected
tenant       109:106  tenant 0 to 15
id           105:98   request identifier, returned in the result
key          97:34    64-bit key: context 97:82, source 81:66, tag 65:34
wildcard     33:32    bit 33 any source, bit 32 any tag
handle       31:0     buffer handle
===========  =======  =========================================================

Each tenant has two lists, posted receive (list 0) and unexpected (list 1).

============  ==============  ===============================================
Opcode        List            Key match
============  ==============  ===============================================
0 search      posted receive  wildcards of the entry
1 search      unexpected      wildcards of the request
2 append      posted receive  the request's wildcards are stored in the entry
3 append      unexpected      stored wildcards are zero
============  ==============  ===============================================

An entry matches a search when its tenant and list are those of the search,
its contexts are equal, its sources are equal or the applicable any-source
bit is set, and its tags are equal or the applicable any-tag bit is set.
Wildcard bits of a search posted request and of an append unexpected request
are ignored.

Result word
-----------

===========  =======  =========================================================
Field        Bits     Description
===========  =======  =========================================================
id           63:56    id of the request
status       55:53    see below
tenant       52:49    tenant of the request
opcode       48:47    opcode of the request
handle       46:15    handle (see below)
sequence     14:0     low 15 bits of a sequence (see below)
===========  =======  =========================================================

======  ================  ================================  ======================
Code    Status            handle                            sequence
======  ================  ================================  ======================
0       hit               handle of the matched entry       the entry's sequence
1       miss              handle of the request             0
2       miss, spilled     handle of the request             0
3       appended          handle of the request             the entry's sequence
4       spilled           handle of the request             the spill count used
5       busy              handle of the request             0
6       error             handle of the request             0
======  ================  ================================  ======================

Every accepted request gets exactly one result. Results carry the id and may
be presented in any order.

Miss, spilled is returned by a search that finds no match on chip while its
tenant is in spill state. Error is returned, in this order of precedence, when
the tenant is disabled, or when the list has no ring (zero rows). A busy
result is returned at once, with no effect, for a request that finds four
requests of its tenant already waiting (accepted and not yet granted), or
one of its tenant while 12 or more wait behind the first waiting request of
each tenant, and for every later request of that tenant until the engine
resends the first refused request (same id). A tenant in this refusing state
gets busy for every request, before the error checks. A resend that again
meets the rule is answered busy, and the tenant stays in the refusing state.
Otherwise the resend is handled normally and ends that state. A tenant with
nothing waiting and no refused request to resend is never answered busy, so
requests that wait on their own tenant, such as appends behind a stalled
spill stream, never keep other tenants out.

Ids are per tenant. The engine reuses a tenant's id only after its result
has been presented, and the id of a busy answer only for its resend.

Entry and spill word
--------------------

===========  =======  =========================================================
Field        Bits     Description
===========  =======  =========================================================
key          127:64   context 127:112, source 111:96, tag 95:64
wildcard     63:62    bit 63 any source, bit 62 any tag
list         61       0 posted receive, 1 unexpected
tenant       60:57    tenant
sequence     56:33    24-bit sequence
handle       32:1     buffer handle
spare        0        zero
===========  =======  =========================================================

A spill word has the entry format, with the sequence taken from the tenant's
spill count, which counts every spilled append of the tenant from 0 after
the tenant is enabled.

Order
-----

Requests of one tenant take effect in acceptance order. A search matches
exactly the valid entries of its tenant and list that were appended by
requests accepted before it and not yet matched, and among those it takes
the entry with the lowest sequence. A matched entry is retired and never
matches again. Requests of different tenants are not ordered against each
other. The sequence of an append is the count of on-chip appends of its
tenant and list since the tenant was enabled, modulo 2^24.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as 0 and
writes to them are ignored. An access to an address not listed completes
with ``apb_pslverr``, and a read then returns 0 and a write has no effect. A
write to a read-only register (ID, SPILL) and a refused write both complete
without ``apb_pslverr`` and leave the register unchanged.

An access that the core has answered before the core reset arrives
(``apb_pready`` already high) completes normally. One not yet answered, and
one that starts while the core is in reset, completes within two
``apb_clk`` cycles with ``apb_pslverr``. The APB side sees the core in
reset for up to four ``apb_clk`` cycles after ``rst_n`` rises (specification,
section Resets).

Global registers:

=======  ============  ====  ======  ============================================
Address  Name          Type  Reset   Description
=======  ============  ====  ======  ============================================
0x000    ID            RO    see     0x4D525001
0x008    IRQ_STATUS    W1C   0       bit t (0 to 15): tenant t entered spill
                                     state; bit 16: a register write was
                                     refused
0x00C    IRQ_ENABLE    RW    0       enables for IRQ_STATUS, same bits
=======  ============  ====  ======  ============================================

``apb_irq`` is high while any enabled IRQ_STATUS bit is set. It follows a
change of IRQ_STATUS or IRQ_ENABLE one ``clk`` cycle later and two to three
``apb_clk`` edges after that.

Tenant registers, for tenant t at 0x100 + 0x20 * t:

=======  ================  ====  ======  =======================================
Offset   Name              Type  Reset   Description
=======  ================  ====  ======  =======================================
0x00     CONTROL           RW    0       bit 0 enable
0x04     QUOTA             RW    0x2000  bits 13:0 live-entry quota
0x08     QUANTUM           RW    1       bits 7:0 deficit round-robin quantum
0x0C     RING_POSTED       RW    0       bits 7:0 base row, bits 16:8 rows
                                         (0 to 256, 0 means no ring)
0x10     RING_UNEXPECTED   RW    0       as RING_POSTED, for list 1
0x14     SPILL             RO    0       bits 23:0 spill count, bit 31 spill
                                         state
0x18     SPILL_CLEAR       WO    0       bits 23:0 the spill count up to
                                         which firmware has drained the
                                         host-side list; reads 0
0x1C     STATUS            W1C   0       bits 13:0 live entries (read only);
                                         bit 16 enable refused, bit 17
                                         quantum refused, bit 18 ring write
                                         refused, bit 19 spill clear refused,
                                         bit 20 posted list full, bit 21
                                         unexpected list full
=======  ================  ====  ======  =======================================

A ring of r rows starting at base row b holds 4r positions in every slice.
Position p lies in SRAM p mod 4 at row b + p div 4. A ring must satisfy
b + r <= 256. An append spills for room when its slice's span, from the live
head to the tail, fills the ring. Retired positions inside the span stay
taken until the head walker or a move passes them. The design gives no
bound on how late the top sees room freed by a retire or a move, so an
append may spill while room has already been freed.

A read of SPILL takes both fields from one moment. The spilled append that
sets spill state is already counted in the first read that shows the state.

Refused writes leave the register unchanged, set their STATUS bit and set
IRQ_STATUS bit 16:

- CONTROL enable (0 to 1) is refused when a ring of the tenant ends beyond
  row 256, when its two rings overlap, or when either overlaps a ring of
  another enabled tenant. An accepted enable empties both rings in every
  slice, and clears the tenant's live count, append counts, spill count,
  spill state and list-full bits. Clearing enable makes later requests of
  the tenant return error; requests already granted complete normally.
  The write itself completes only after they have. The core holds it until
  the tenant has no search in flight or waiting for its reissue and no
  move open, and then for 16 more ``clk`` cycles, while its last retire or
  write reaches the slices. From then on nothing of the tenant touches its
  rings, so firmware may give its rows to another tenant at once. Under
  load a disable takes about as long as the tenant's longest search in
  flight and the reissues behind it, and other register accesses wait.
  The refusing state of busy answers survives a disable and an enable, and
  only the resend ends it.
- QUANTUM with a value of 0 is refused.
- RING_POSTED and RING_UNEXPECTED are refused while the tenant is enabled.
- SPILL_CLEAR is refused when the written count differs from the spill
  count at the moment the clear is applied, because an append has spilled
  since the count that firmware drained to. An applied clear ends spill
  state. The clear is applied between two grants, so every append of the
  tenant granted before it has been counted and every later one goes on
  chip. A refused clear holds the tenant: none of its requests is granted
  until its next SPILL_CLEAR write is applied, it is disabled (CONTROL
  written 0) or the core is reset, so no further append spills and the
  spill count stays still. The held requests wait (four at most, later ones
  answered busy as usual) and other tenants go on.

Firmware ends spill state in at most two writes, at any append rate of the
tenant:

1. Write SPILL_CLEAR with the spill count drained to, without reading SPILL
   first. If it equals the spill count, spill state ends.
2. If it was refused, read SPILL, drain the host-side list up to that count
   and write SPILL_CLEAR with it. This clear is applied and ends both spill
   state and the hold. A further refused clear keeps the hold.

The list-full bits are set when a search reads an entry whose sequence is
2^22 or more behind the search's bound. While set, every append to that list
spills. They are cleared by writing 1 or by an accepted enable.

Where requests meet
-------------------

=================================================  ==================================================
Case                                               Outcome
=================================================  ==================================================
two searches of one list in flight that match      the older (by acceptance) takes the entry with the
the same entry                                     lowest sequence, the younger the next one; no
                                                   entry is matched twice
append and search of one list                      the search sees the append only if the append was
                                                   accepted first
search while the tenant spills                     on-chip entries are searched as usual; a miss
                                                   returns miss, spilled
search while a spill clear is applied              the clear changes no result of a search
append while a spill clear is applied              decided by grant order, as for SPILL_CLEAR
quota register written under traffic               taken at each append's grant; appends granted
                                                   before the write use the old quota
tenant disabled under traffic                      requests granted before the write complete
                                                   before the write does; later grants return
                                                   error
rows of a disabled tenant given to another         the disabled tenant's searches, retires and
tenant                                             moves have ended when its disable completes,
                                                   so they never read or change the new tenant's
                                                   entries
tenant enabled under traffic, after a reset or     requests granted after the write completes see
after a disable                                    both rings empty: an append goes on chip unless
                                                   the quota refuses it. A search granted before
                                                   the disable has completed by then, so it never
                                                   matches an entry appended after the enable
searches of different tenants                      independent; their order is free
register access while the core is in reset         completes with apb_pslverr within two apb_clk
                                                   cycles, unless the core answered it before the
                                                   reset arrived
register access while the APB side is in reset     not accepted (apb_pready low)
result stream stalled (rsp_ready low)              requests keep being accepted until every result
                                                   place is reserved; req_ready then falls
spill stream stalled (spill_ready low)             the spilling tenant's appends wait; other tenants
                                                   go on
=================================================  ==================================================

Slice interface
---------------

Every slice instance has the same ports. The top drives all slot, retire and
configuration inputs from flops, and the slice registers them at its input
(pipeline cycle 4). Every slice output comes from a flop.

=================  ===  =====  ================================================
Port               Dir  Width  Description
=================  ===  =====  ================================================
clk                in   1      core clock
rst_n              in   1      reset, synchronous to clk, active low
slice_id           in   3      position of the instance, tied at the top
slot_valid         in   1      a slot is broadcast
slot_kind          in   3      0 first search slot, 1 next search slot,
                               2 append, 3 move read, 4 move write
slot_context       in   4      search context (kinds 0 and 1)
slot_ring          in   5      ring: tenant * 2 + list
slot_target        in   3      slice that executes an append or move
slot_key           in   64     key (kinds 0 and 2)
slot_wild          in   2      wildcards: of a search unexpected (kind 0),
                               stored (kind 2)
slot_seq           in   24     bound of a search (kind 0), sequence of an
                               appended entry (kind 2)
slot_handle        in   32     handle of an appended entry (kind 2)
verdict_retire     in   1      retire one entry
verdict_slice      in   3      slice holding it
verdict_ring       in   5      its ring
verdict_index      in   10     its SRAM word: row * 4 + SRAM
cfg_valid          in   1      set one ring's bounds and empty it
cfg_ring           in   5      ring
cfg_base           in   8      base row
cfg_rows           in   9      rows, 0 means no ring
rpt_valid          out  1      report of a search slot
rpt_context        out  4      its context
rpt_hit            out  2      candidate 0 and 1 present
rpt_seq            out  48     candidate sequences, 0 in bits 23:0
rpt_handle         out  64     candidate handles, 0 in bits 31:0
rpt_index          out  20     candidate SRAM words, 0 in bits 9:0
rpt_excess         out  1      the slice has seen a third match
rpt_more           out  1      the slice has positions beyond this slot
rpt_stale          out  1      an entry 2^22 or more behind the bound was read
room_full          out  32     by ring: no room for one more append
room_move          out  32     by ring: a move is wanted
scan_en            in   1      scan enable
scan_in            in   2      scan chain inputs
scan_out           out  2      scan chain outputs
=================  ===  =====  ================================================

Slot timing, in the cycles of the specification's pipeline table, where a
cycle's work is registered at its end. The grant is registered at the end of
cycle 2 and the top's slot launch flops at the end of cycle 3. Every slice
registers the slot at its input at the end of cycle 4. In cycle 5 it looks up
the ring and presents up to four row addresses, which the SRAMs register at
the end of cycle 5. In cycle 6 the SRAMs read, and the slice compares the
four entries and registers the results. In cycle 7 it picks the oldest two
and registers the report, which the top's strip logic uses in cycle 8.

First search slot (kind 0). Every slice stores the descriptor (ring, key,
wildcards, bound) in the context, together with its ring's current head as
the start position and its current tail as the end. Slot k of the search
reads positions start + 4k to start + 4k + 3 that lie before the end. An
entry matches when the position is in range, its valid bit is set, its
tenant and list equal the ring's, its key matches, and its sequence is older
than the bound: (bound - sequence) mod 2^24 lies in 1 to 2^22 - 1. An entry
whose age is 2^22 or more sets rpt_stale and does not match.

Running best. The context keeps the two oldest matches seen over the
search's slots (the largest ages), and counts whether a third was seen.
Each search slot reports both, oldest first, with rpt_more set when the slice
holds positions from start + 4(k+1) before the end. A next slot (kind 1)
carries only the context and the ring; the slice takes the rest from the
context.

Append (kind 2). Only the slice whose slice_id equals slot_target acts. It
writes the entry at its ring's tail, sets the valid bit and advances the
tail at the end of cycle 5. room_full for the ring is registered at the end
of cycle 6, so the top sees it five cycles after the grant.
The top never sends an append to a ring whose room_full it last saw set.

Retire. The verdict is registered at the end of cycle 11 and launched at the
end of cycle 12 by flops in the strip of the slice's pair, each pair with its
own copy of the verdict inputs and each slice with its own verdict_retire
flop. The slice named by verdict_slice clears the
valid bit of verdict_index at the end of cycle 13, with no input flop of its
own. A search slot whose compare cycle (6) is cycle 14 of that search or
later sees the cleared bit, so a search can miss the retires of the seven
searches granted just before it, and no others.

Head walker. Each slice passes retired positions at the head of its rings,
so a ring's span (tail - head) counts only positions from the oldest live
one.

Moves. A slice sets room_move for a ring only while the ring's head entry is
live, and then when its span exceeds its live count by four or more, when its
span is more than four and its live count is four or less, or when the ring
is full and holds at least one retired position. The top answers with a move
read slot (kind 3) for that ring and slice, and at least two cycles later a
move write slot (kind 4). The move read reads the head entry into a holding
register. The move write writes it at the tail with its sequence unchanged,
sets the tail's valid bit and advances head and tail together (in a full
ring the two are the same position). The old head's valid bit may stay set,
because no search, walk or move reads a position outside the span.
The top grants no search, append or other move of that list between the two
slots, and none while a search of the list holds a context at the move read.
room_move is not acted on again for eight cycles after a move write. A
slice has one holding register, so the top grants no move read while any
move waits for its write.

Configuration. cfg_valid sets a ring's base and rows, and empties it (head
and tail at position 0, no live entries). It is sent after an accepted
enable, and the top grants no slot of the tenant until both of its rings
have been sent, so no slot of that ring is in flight.
