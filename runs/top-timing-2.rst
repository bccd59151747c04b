top-timing-2: claims in stage 7, orders over two stages, grant-loop flags
========================================================================

Every placement ran ``make top-place TOP_CORES=4`` on the placed slice's
views, and timing was read with ``make top-timing`` (SS, ideal clocks,
placement parasitics, no setup repair). The flow and constraints are those
of 80e4089. Worst paths by unit pair come from an extra STA session on each
placed database, which lists every failing endpoint with its startpoint.
Logic cells are signoff's size check on a netlist of the same RTL.

Cause
-----

80e4089 (rtl-9) had not been placed before. Its strips still compared the
slot's list with the shifted winners at the start of stage 8, and in strip
3 the compare sat 600 ps of wire away from the taken logic::

    u_strip_merge3.slot_ring[1]/QN ... _32923_ (OR3x4) ... wire40760 352.1 ... u_strip_merge3.pair_index[10]/D   -690.0

The final merge's stage 10 compared the newest record entry with every
landed candidate before the pick, and its order compares started at
landing flops driving 14 loads behind an inverter of 12::

    u_final_merge.record_slice[0][1]/QN ... _43488_ (AND3x1) ... wire40141 ... u_final_merge.result_handle[16]/D   -251.4
    u_final_merge.seq_n[0][34]/QN ... _43005_ (INVx1, 180.4 ps) ... u_final_merge.result_handle[3]/D         -191.1

Moving whole compares to stage 9, at the end of the wire from the strips,
fixed the final merge but pulled the far strips' sequence flops toward the
west column, so strip 1's selects reached them over 530 ps of wire
(-265.1 ps on ``pair_seq``, then -314.5 ps on ``bound_seq``). Once the
merge and strips were met, the worst paths were the grant loop's, which
started at the move control's held list and state flops and went through
a decode into the scheduler's eligibility (-123.5 ps, then -72.9 ps).

Changes
-------

* The strips register their claims at the end of stage 7, from their own
  shift and a stage 7 copy of the slot's list, so stage 8 only matches the
  held SRAM words against the reports. The strips now skip the winners six
  and seven slots ahead, and stage 9 of the final merge checks all four
  record entries (winners two to five ahead). The set of skipped winners
  is unchanged.
* Stage 10's skip of the last winner reads a stage 9 match of each
  arriving candidate against the two landed candidates of its pair through
  the registered one-hot pick, in place of a compare of record entry 0.
* Every order between candidates of different pairs is split. Stage 9
  compares bits 6 to 22 and registers two bits, and stage 10 finishes with
  bits 0 to 5 from the landing flops. The bounds stay whole in stage 10,
  where they have time, so the strips' bound flops drive only the landing.
* The strips take the slot view from stage 5 through a third flop stage,
  which splits the wire to the far strips (-48.3 ps), and each slice has a
  stage 8 view of its own.
* The move control registers the hold, read and write flags from the next
  states and the next list, one for each list, so the grant loop starts at
  flops.

Three trials were placed and not kept as they were. Whole stage 9 compares
of orders and bounds (525887a) met the final merge with 102 ps to spare but
gave -265.1 ps in strip 1. Splitting both orders and bounds (781497a) left
-314.5 ps in strip 1, whose stage 8 logic was spread from x = 82 to 528 um.
A last trial on b23d509 also registered the move control's write flag from
the next state (column "trial"). The grant path then started at that flop
instead (-90.2 ps), and the final merge and strip 1 moved by 80 to 100 ps
with the new placement, so WNS was -102.8 ps and the change was dropped.
The RTL of this run is b23d509.

Result
------

=====================================  ========  ========  ========  ========  ========  ========
Worst path by unit pair                80e4089   ff203e4   525887a   781497a   b23d509   trial
=====================================  ========  ========  ========  ========  ========  ========
strip merge 3, internal                -690.0    met       -31.5     -15.4     met       met
strip merge 2, internal                -199.9    met       met       met       met       met
strip merge 1, internal                -61.9     met       -265.1    -314.5    met       -79.4
final merge, internal                  -251.4    -168.7    met       -26.6     met       -102.8
move control to tenant state           met       -72.5     -123.5    met       -72.9     -90.2
move control, internal                 met       -51.1     -6.3      met       met       met
move control to request buffer         met       -34.9     met       met       met       -1.6
move control to context table          met       met       -32.5     met       met       met
move control to scheduler              met       -19.7     met       met       met       met
slot pipeline to strip merge 3         met       -23.2     -48.3     met       met       met
register block to tenant state         -19.9     -20.6     met       -25.8     -33.4     met
register block to request buffer       met       met       met       met       -27.0     met
core reset to register block           met       met       met       met       -35.3     met
request port to request buffer         met       met       met       -45.3     met       met
request buffer to result port          met       met       met       -12.4     met       met
WNS                                    -690.0    -168.7    -265.1    -314.5    -72.9     -102.8
TNS                                    -121,484  -4,675    -4,152    -14,030   -1,314    -1,976
Failing endpoints                      405       79        46        183       44        33
Cells after placement                  52,293    52,740    52,067    52,759    53,112    53,448
Logic cells (signoff size check)       41,164    41,704    40,724    41,186    41,548    n/m
=====================================  ========  ========  ========  ========  ========  ========

The figure for 80e4089's logic cells is the one measured on that commit
before this run. 4fe2175, the claims alone, gave 40,941 logic cells and was
not placed on its own. The testbench passes all twelve runs on every
commit, with 996.5 results per 1,000 cycles and a latency of 11 cycles.

On b23d509, CI's function checks pass: design, bench, coverage (lines
99.9%, branches 99.6%) and mutants (29 of 30, control 20 of 20, survivor 24
as before). The lock check reads N/A outside the main checkout. ``make
model`` finds no error in the protocol and both pipeline models.

Open
----

WNS is -72.9 ps, short of about -60 ps. The five worst unit pairs are all
in the west column's grant loop: the scheduler's grant, reached from the
move control's state, the register block's ``tenant_start`` and the
core reset's second stage, feeds the tenant state's live counts and
``next_full`` and the request buffer's entry gates::

    u_move_control.state[1][14]/QN ... _41242_ (NAND2x1, 20 loads) ... u_tenant_state.next_full[28]/D   -72.9
    u_core_reset.second_stage/QN ... wire40938 ... u_regs.u_core.gen_ring_bank[27].empty/D           -35.3

The trial above shows that a flop at the start of that loop does not help
by itself. The figures moved by up to 100 ps between placements of nearly
the same RTL, mostly in strip 1 and the final merge, so a margin of about
110 ps in the strips and 130 ps in the final merge on b23d509 is less than
it looks. The logic cell count, 41,548, is 48 cells over the 41,500 kept
as a margin for ABC's spread.

The split of the claimed-winner skip changed (strips six and seven slots
ahead, final merge one to five), but the set of skipped winners, seven, and
the latency did not. The Murphi pipeline model checks the skip as one set
of seven winners, so it needed no change. The testbench's cases T33 and T34 describe a search five
to seven slots after a winner as the strip's skip. A search five slots
after is now skipped in the final merge, so those cases still pass but
cover the strip's skip only at six and seven slots.
