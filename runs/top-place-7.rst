top-place-7: the pairs land before the merge, and copies that synthesis merged
===============================================================================

The RTL of this run stood on branch top-round-4 (commit a587af6), which was
lost with the machine it was on, and was not merged into main, because round
4 placed worse than round 3 in both timing and size (see top-place-9).

In top-place-6 the worst path left the final merge's winner record, ran out
to the strips and back, and closed on the record again in one cycle. Three of
its buffers alone drove wires of 390 to 470 ps. The pair registers of the
east slices lie about 500 um from the west column, so the strip-to-column
wire takes most of a cycle before any merge logic. The other leading causes
were the single core reset flop (-1,985 ps into the tenant state, -1,427 ps
at the slice pins), the spill streamer's ``space`` flop, whose wire to the
grant took 800 ps, and the retire launch flops, which drove all eight slices
from the column.

Changes
-------

* The spare cycle becomes cycle 9. The pairs land in flops in the final
  merge, and the merge of cycle 10 works on local flops only. The retire now
  lands at the end of cycle 13, so the claimed-winner window grows from six
  slots to seven. Each strip registers the four oldest winners (4 to 7 slots
  back) while its slot is in cycle 7, already matched against the slot's
  list and its two slices, and the merge checks the three youngest itself.
* With three winners checked in the merge, both candidates of a pair can be
  taken. Each strip therefore also passes a bound, the oldest of what it
  holds beyond its two candidates, and the merge squashes only if that bound
  is older than its pick.
* The cycle is won back at the result port. When no place is finished and
  the skid word is free, a final verdict leaves in its own cycle, so the
  latency stays at 11.
* The strips launch the retire and the reset of their two slices. The core
  synchronizer feeds 16 release flops, one per unit and strip merge.
* The scheduler counts the spill words itself, from its grant record and the
  streamer's registered pops. The streamer grows to five words, which keeps
  spills at one per cycle.
* The live count drops one cycle after a hit's verdict, and the reissue
  count compare of the slot pipeline moved to stage 4.

The bench passes every run with 996.5 requests per 1,000 cycles and a
latency of 11 cycles (``make bench``). A copy of the RTL that skips the
pair bound, and another that checks two winners in the merge, both fail the
burst run.

Synthesis merged the copies
---------------------------

Synthesis gave 62,898 cells, 57,008 of them other than buffers, against
59,410 and 53,389 in top-place-5. Placement was legal, but the worst path
started in strip 3::

     0.0    0.0 ^ u_strip_merge3.near_index[0][8]$_DFF_P_/CLK
   321.4  321.4 ^ u_strip_merge3.near_index[0][8]$_DFF_P_/QN
   ...
    78.8 6491.1 ^ _073473_/Y (OR3x1_ASAP7_75t_SL)
         6492.2 ^ u_final_merge.record_index[0][3]$_DFF_P_/D
               -5308.5   slack (VIOLATED)

A strip's copy of a winner has the same input and clock as the final
merge's next record, so Yosys merged them, and it merged the four strips'
slot and retire copies with each other too. One flop in strip 3 then fed
the merge loop in the column, every strip and all eight slice retire pins.
A ``keep`` attribute alone does not stop this. A kept flop still merges
into an unkept twin, and only a group that is kept throughout stays apart.
The reset copies were kept throughout and survived.

Timing
------

Setup slack in ps at SS with ideal clocks, by endpoint unit, after detailed
placement (``make top-place top-timing``, then the worst endpoint of each
unit in ``3_place.odb``):

=================  ==============  ==============
Unit               top-place-6     top-place-7
=================  ==============  ==============
u_final_merge      -3,134          -5,309
u_scheduler        -2,781          -4,583
u_tenant_state     -2,335          -5,015
u_request_buffer   -2,093          -4,440
u_context_table    -2,032          -4,756
u_move_control     -1,775          -3,922
u_strip_merge3     -1,647          -984
u_regs             -1,563          -1,136
worst slice        -1,427          -609
u_spill_streamer   -1,123          -693
u_slot_pipeline    -977            -1,947
u_result_port      -696            -3,451
all, TNS           -7,514,030      -11,071,918
=================  ==============  ==============

The reset and the slice pins improved as intended, and the strip merges
gained about 500 ps. Everything that reached the merged flops got worse, and
the grant loop's units sat 100 to 200 um further north than in top-place-6,
with wires of 300 to 500 ps between most of their gates. The result port
lost 2.8 ns on the new direct path from the verdict into the port and skid
flops. The next run keeps the copies apart.
