rtl-check-1: signoff's rtl check on the synthesized top
=======================================================

signoff's rtl check compares the top's netlist with its RTL register by
register, and it pairs the registers of the two by name. On top-route-7 it
failed while equiv and gate simulation passed, and it fails in the same way
on the synthesized netlist alone, which is quicker to study. Each run below
is ``make top-synth TOP_CORES=2`` followed by ``signoff run --only rtl`` with
the synthesized database given as the final one, about six minutes in all.
On the synthesized netlist of 618f773 the check reported:

.. code-block:: text

   fail outputs: 4 of 230 outputs differ from the RTL: apb_prdata[24], apb_prdata[26], apb_prdata[27], spill_data[0]
   fail registers: 3250 of 12265 registers' next states differ from the RTL: u_final_merge.handle_n[1][0], ...
   fail macros: 8 of 1520 macro inputs differ from the RTL: u_slice7/verdict_retire, ...
   note: 313 registers of the RTL have no partner: u_final_merge.early_taken[6], ...
   note: 236 registers of the final netlist have no partner: u_final_merge.early_taken[0], ...

Flop names of unpacked arrays
-----------------------------

Slang reads every unpacked array as a memory. Yosys's memory pass merged the
write ports of neighbouring words into wide ports before it mapped the
memory to flops, and it named the flops by row. The final merge's eight
landing words of handle_n, for example, came out as handle_n[0][0] to
[0][127] and handle_n[1][0] to [1][127]. The check paired the netlist's
handle_n[1][0], which holds element 4, with the RTL's handle_n[1][0] and
found them different, which accounts for 67 of the 71 registers that
differed.
The netlist's names past the first word, and those of arrays that do not
start at 0 (the slot pipeline's stages 4 to 11), matched nothing.

A register whose name has no partner is paired through the registers that
feed it, as list_full_set is once the names are right. With the arrays
misnamed that failed as well, so
registers with the same name on both sides (early_taken) or with a
top-level name in the RTL (list_full_set) were left without a partner, and
3,179 registers could not be compared at all.

The synthesis hook that runs after the sources are read now maps the
memories itself, with the memory pass and its ports kept one word wide, so
every flop keeps the name of its element (handle_n[4][0]). A first version
mapped the words without the memory pass and cost 227 logic cells. This one
saves 128 against the old flow.

Merged and constant flops
-------------------------

Synthesis merges flops that load the same value on the same clock and
reset. The RTL holds several such twins, and although the check's help says
that merged registers are handled, it does not pair the lost twin with the
survivor. Mostly it leaves the lost twin "only in the RTL", and everything
the twin feeds fails. A reset on both twins of the read data did not change
this in a scratch run, so we take it as the check's weakness. The RTL can
avoid the twins.

The scheduler's pointer[0] and above[1] fail more quietly. Both reset to 1
and load next_select[0] on a grant (above is the inverted mask
(next_select << 1) - 1), so the netlist keeps one flop, above[1], and
pointer has only bits 1 to 15. The check lists no register without a
partner here, but every register that loads from the grant in the cycle it
is made differs: the scheduler's pointer, credit and record, the request
buffer's waiting queues, the tenant state's live counts and targets, the
move control's states and the context table's active flags, 1,368 in all
once the other twins were gone. With above stored inverted, so that the two
no longer merge, all of them pass.

Which twin survives depends on the order of the synthesis passes. With the
hook's memory pass, retire_index survives in place of record_index[1], and
early_taken, which reads record entries 0 to 2, cannot be paired either.
This is why the hook leaves 49 and 16 registers without a partner, against
41 and 8 for its first version.

The spill streamer stores every word inverted, so its four flops for the
spare bit, which is always 0, hold a constant 1, and synthesis removes them.
The check leaves those flops without a partner as well, and spill_data[0]
fails. Read data bits 25, 28 and 29, whose flops hold a constant 0 and are
removed the same way, pass.

===============  =====================  ===================================  ======================
Unit             Register               Twin or value                        Change that cured it
===============  =====================  ===================================  ======================
scheduler        above[1]               pointer[0]                           above stored inverted
final merge      retire_slice and       record_slice[1] and record_index[1]  taken from record
                 retire_index                                                entry 1
slot pipeline    squash_late_ring       final merge's retire_ring            stored inverted
strip merges     slot_ring              ring field of stage 8's record       stored inverted
register block   read data bits 24,     read data bit 30 (ID bits)           read from bit 30's
and APB slave    26 and 27                                                   flop
spill streamer   data_n[0] of each      constant 1 (spare bit)               bit 0 not stored
                 word
===============  =====================  ===================================  ======================

These changes were made on a scratch copy of the RTL only. The retire twins
feed the strips' verdict_retire and so the slices' verdict_retire pins, and
the slot pipeline and strip twins sit in the pipeline ahead of the verdict.
Together they add 11 flops and 84 logic cells to the top.

The twins can also be kept apart in synthesis, by setting keep on every
flop in the hook, because Yosys never merges two kept cells. On the current
RTL that left only spill_data[0] failing (with eight registers undecided
because of it), but it kept 34 more flops and cost 379 logic cells (41,415,
against a ceiling of 42,000), so the hook does not do it.

Results
-------

=========================================  ===============  ===============  ====================
Item                                       618f773          4114182          4114182, RTL changes
=========================================  ===============  ===============  ====================
outputs that differ                        4 of 230         4 of 230         0 of 230
registers that differ or cannot be paired  3,250 of 12,265  1,462 of 12,462  0 of 12,487
macro inputs that differ                   8 of 1,520       8 of 1,520       0 of 1,520
RTL and netlist registers with no partner  313 and 236      49 and 16        0 and 0
logic cells in signoff's size check        41,164           41,036           41,120
=========================================  ===============  ===============  ====================

With every change in place the check's only failure is the pending row for
rtl that top-route-7 left, which it asks to remove because nothing fails
under it. Gate simulation passes 24 of 24 runs on the netlist of 4114182.
Before the scheduler's twins were found, a scratch run with FSM extraction
turned off still had 1,367 registers differing, so the recoded state
machines play no part.

The RTL changes are not part of this run, and top-route-7's layout still
carries the old flop names, so its rtl check can pass only after the top is
synthesized and placed again with the changes.
