// Stage 9 lands the four pairs in flops beside the merge, and at the end of
// the wire from the strips it checks them against the older recent winners,
// so stage 10 works on local flops only. Stage 10 skips the candidate that
// the slot just ahead has won, takes the oldest candidate left, and keeps the
// winners of the last slots for itself and, in a copy, for the strips. Stage
// 11 gives the verdict: complete with a hit or a miss, continue with the next
// slot, or squash. A continue or squash also squashes every younger search
// slot of the list in flight, and a search that needs another slot while an
// older search of its list was in flight at its first slot is squashed
// instead, because its running best may hold an entry that the older search
// has taken since.
module mrp_final_merge
  import mrp_pkg::*;
#(
  parameter int PLACE_W = 5
)
(
  input  logic                          clk,
  input  logic                          rst_n,

  // pairs from the strips
  input  logic [7:0]                    pair_valid,
  input  logic [8*SEQ_W-1:0]            pair_seq,
  input  logic [8*HANDLE_W-1:0]         pair_handle,
  input  logic [8*INDEX_W-1:0]          pair_index,
  input  logic [8*SLICE_W-1:0]          pair_slice,
  input  logic [7:0]                    pair_tail,
  input  logic [3:0]                    bound_valid,
  input  logic [4*SEQ_W-1:0]            bound_seq,
  input  logic [7:0]                    bound_before,
  input  logic [3:0]                    pair_more,
  input  logic [3:0]                    pair_stale,

  // the slots in stages 10 and 9
  input  logic                          search,
  input  logic [RING_W-1:0]             ring,
  input  logic [RING_W-1:0]             ring_next,

  // copy of the last winner for the strips
  output logic                          winner_valid,
  output logic [RING_W-1:0]             winner_ring,
  output logic [SLICE_W-1:0]            winner_slice,
  output logic [INDEX_W-1:0]            winner_index,

  // the slot in stage 11
  input  logic                          verdict_valid,
  input  logic                          verdict_live,
  input  logic [2:0]                    verdict_kind,
  input  logic [TENANT_W-1:0]           verdict_tenant,
  input  logic                          verdict_list,
  input  logic [PLACE_W-1:0]            verdict_place,
  input  logic [CONTEXT_W-1:0]          verdict_context,
  input  logic                          verdict_older,
  input  logic                          verdict_newer,
  input  logic                          verdict_spilled,
  input  logic [RESULT_SEQ_W-1:0]       verdict_seq,

  // result into the place
  output logic                          result_slot,
  output logic                          result_write,
  output logic [PLACE_W-1:0]            result_place,
  output logic [STATUS_W-1:0]           result_status,
  output logic [RESULT_SEQ_W-1:0]       result_seq,
  output logic                          result_hit,
  output logic [HANDLE_W-1:0]           result_handle,

  // live count
  output logic                          retire_valid,
  output logic [TENANT_W-1:0]           retire_tenant,

  // scheduler
  output logic                          continue_valid,
  output logic [RING_W-1:0]             continue_ring,
  output logic [CONTEXT_W-1:0]          continue_context,
  output logic [PLACE_W-1:0]            continue_place,
  output logic                          complete_valid,
  output logic [RING_W-1:0]             complete_ring,

  // squash
  output logic                          squash_now,
  output logic [RING_W-1:0]             squash_ring,
  output logic                          reissue_push,
  output logic [TENANT_W-1:0]           reissue_tenant,
  output logic [PLACE_W-1:0]            reissue_place,
  output logic                          reissue_list,

  // context release, in the cycle that the slices see no more of the slot
  output logic                          release_valid,
  output logic [CONTEXT_W-1:0]          release_context,

  // stale entry seen
  output logic [RINGS-1:0]              list_full_set,

  // retire to the strips, which launch it to the slices
  output logic                          retire_launch,
  output logic [SLICE_W-1:0]            retire_slice,
  output logic [RING_W-1:0]             retire_ring,
  output logic [INDEX_W-1:0]            retire_index
);

  localparam logic [2:0] KIND_SPILL = 3'd5;
  localparam logic [2:0] KIND_ERROR = 3'd6;
  localparam int RECORDS = 4;

  // Candidates and bounds are distinct matching entries of one search, whose
  // ages lie below 2^22, so the sign of their 23-bit difference orders them
  // and no zero test is needed. That sign is bit 22 of both sides and the
  // borrow of the 22 bits below. The compare is split between stages 9 and
  // 10: stage 9 compares bits 6 to 22 as the pairs arrive and registers
  // whether bits 6 to 21 are equal and the sign that holds when they are not
  // (or bit 22's part of it when they are), and stage 10 finishes with bits 0
  // to 5 from the landing flops. Each stage then holds about half of a
  // compare that, whole in either stage, missed timing. The bounds have
  // time to spare in stage 10, so they are compared there whole, and the
  // strips' bound flops drive nothing but the landing flops.
  localparam int LOW_W = 6;

  function automatic logic older(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-2:0] difference;
    difference = b[SEQ_W-2:0] - a[SEQ_W-2:0];
    return !difference[SEQ_W-2];
  endfunction

  function automatic logic [1:0] order_high(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic equal;
    logic sign_bit;
    equal = (a[SEQ_W-3:LOW_W] == b[SEQ_W-3:LOW_W]);
    sign_bit = a[SEQ_W-2] ^ b[SEQ_W-2];
    return {equal, equal ? sign_bit : !(sign_bit ^ (a[SEQ_W-3:LOW_W] > b[SEQ_W-3:LOW_W]))};
  endfunction

  function automatic logic order_low(input logic [1:0] high, input logic [LOW_W-1:0] a, input logic [LOW_W-1:0] b);
    return high[0] ^ (high[1] && !(a > b));
  endfunction

  // Recent winners. Entry 0 is the slot one ahead of the slot in stage 10.
  // During stage 9 the four entries hold the winners two to five slots
  // ahead, and the pairs are checked against all of them on their way in, so
  // only entry 0 closes the loop from one slot's pick to the next one in
  // stage 10. The strips check the winners six and seven slots ahead of
  // their slot from flops of their own, fed from a copy. The copy is loaded
  // from entry 0, so the long wire to the strips hangs on neither the merge's
  // pick nor the record. It is kept and stored inverted, because the keep
  // attribute alone did not stop synthesis from merging it with the record
  // entry of the same input.
  logic                    record_valid [RECORDS];
  logic [RING_W-1:0]       record_ring [RECORDS];
  logic [SLICE_W-1:0]      record_slice [RECORDS];
  logic [INDEX_W-1:0]      record_index [RECORDS];

  logic                    copy_valid_n;
  logic [RING_W-1:0]       copy_ring_n;
  logic [SLICE_W-1:0]      copy_slice_n;
  logic [INDEX_W-1:0]      copy_index_n;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid_n <= 1'b1;
    end else begin
      copy_valid_n <= !record_valid[0];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    copy_ring_n <= ~record_ring[0];
    copy_slice_n <= ~record_slice[0];
    copy_index_n <= ~record_index[0];
  end

  assign winner_valid = !copy_valid_n;
  assign winner_ring = ~copy_ring_n;
  assign winner_slice = ~copy_slice_n;
  assign winner_index = ~copy_index_n;

  // stage 9: landing flops, candidates c = 2p + rank
  logic [7:0]              land_valid;
  logic [SEQ_W-1:0]        seq [8];
  logic [HANDLE_W-1:0]     handle [8];
  logic [INDEX_W-1:0]      index [8];
  logic [SLICE_W-1:0]      slice [8];
  logic [7:0]              tail;
  logic [3:0]              hidden_valid;
  logic [SEQ_W-1:0]        hidden [4];
  logic [7:0]              hidden_before;
  logic                    land_more;
  logic                    land_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= '0;
      hidden_valid <= '0;
      land_more <= 1'b0;
      land_stale <= 1'b0;
    end else begin
      land_valid <= pair_valid;
      hidden_valid <= bound_valid;
      land_more <= |pair_more;
      land_stale <= |pair_stale;
    end
  end

  // The landing flops hold the pairs inverted. The kit's flops drive QN
  // only, so the strips' flops feed them without an inverter on the long
  // wire, and stage 10 takes every field straight from QN.
  logic [SEQ_W-1:0]        seq_n [8];
  logic [HANDLE_W-1:0]     handle_n [8];
  logic [INDEX_W-1:0]      index_n [8];
  logic [SLICE_W-1:0]      slice_n [8];
  logic [7:0]              tail_n;
  logic [SEQ_W-1:0]        hidden_n [4];
  logic [7:0]              hidden_before_n;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      seq_n[c] <= ~pair_seq[c*SEQ_W +: SEQ_W];
      handle_n[c] <= ~pair_handle[c*HANDLE_W +: HANDLE_W];
      index_n[c] <= ~pair_index[c*INDEX_W +: INDEX_W];
      slice_n[c] <= ~pair_slice[c*SLICE_W +: SLICE_W];
    end
    tail_n <= ~pair_tail;
    hidden_before_n <= ~bound_before;
    for (int p = 0; p < 4; p++) begin
      hidden_n[p] <= ~bound_seq[p*SEQ_W +: SEQ_W];
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      seq[c] = ~seq_n[c];
      handle[c] = ~handle_n[c];
      index[c] = ~index_n[c];
      slice[c] = ~slice_n[c];
    end
    tail = ~tail_n;
    hidden_before = ~hidden_before_n;
    for (int p = 0; p < 4; p++) begin
      hidden[p] = ~hidden_n[p];
    end
  end

  // Stage 9 also checks every candidate against the four record entries.
  // The compares sit at the end of the wire from the strips, so stage 10
  // takes one flop for each candidate.
  logic [7:0]              early_taken;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      early_taken[c] <= 1'b0;
      for (int e = 0; e < RECORDS; e++) begin
        if (record_valid[e] && (record_ring[e] == ring_next) &&
            (record_slice[e] == pair_slice[c*SLICE_W +: SLICE_W]) && (record_index[e] == pair_index[c*INDEX_W +: INDEX_W])) begin
          early_taken[c] <= 1'b1;
        end
      end
    end
  end

  // The slot just ahead picks its winner from its own landed candidates
  // while this slot's pairs arrive, and a winner can only name a candidate of
  // its own pair. So stage 9 matches each arriving candidate against the two
  // landed ones of its pair, and stage 10 reads the skip through the
  // registered pick, which keeps the compare of the newest record entry out
  // of the loop from one pick to the next.
  logic [1:0]              same_word [8];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int j = 0; j < 2; j++) begin
        same_word[c][j] <= (pair_slice[c*SLICE_W] == slice[2*(c/2) + j][0]) &&
                           (pair_index[c*INDEX_W +: INDEX_W] == index[2*(c/2) + j]);
      end
    end
  end

  // Stage 10: skip the candidate won by the slot just ahead. Whether it is
  // of the slot's list is registered a cycle ahead.
  logic                    same_ring;
  logic [7:0]              won;
  logic [7:0]              taken;
  logic [7:0]              open;

  always_ff @(posedge clk) begin
    same_ring <= (ring == ring_next);
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      taken[c] = early_taken[c] ||
                 (same_ring && ((same_word[c][0] && won[2*(c/2)]) || (same_word[c][1] && won[2*(c/2) + 1])));
      open[c] = land_valid[c] && !taken[c];
    end
  end

  // Stage 9 also compares the high bits of every two candidates of
  // different pairs as they arrive, and stage 10 finishes the orders. Within
  // a pair the first is the older.
  logic [1:0]              order_early [8][8];
  logic                    order [8][8];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int d = 0; d < 8; d++) begin
        if (c/2 < d/2) begin
          order_early[c][d] <= order_high(pair_seq[c*SEQ_W +: SEQ_W], pair_seq[d*SEQ_W +: SEQ_W]);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int d = 0; d < 8; d++) begin
        if (c/2 == d/2) begin
          order[c][d] = (c < d);
        end else if (c/2 < d/2) begin
          order[c][d] = order_low(order_early[c][d], seq[c][LOW_W-1:0], seq[d][LOW_W-1:0]);
        end else begin
          order[c][d] = !order_low(order_early[d][c], seq[d][LOW_W-1:0], seq[c][LOW_W-1:0]);
        end
      end
    end
  end

  // The pick is the open candidate that is older than every other open one,
  // formed for all eight at once, so the loop holds no tree of selects.
  logic [7:0]              pick;
  logic                    final_has;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      pick[c] = open[c];
      for (int d = 0; d < 8; d++) begin
        if ((d != c) && open[d] && !order[c][d]) begin
          pick[c] = 1'b0;
        end
      end
    end
    final_has = |open;
  end

  // The flagged candidates older than each possible pick. A flagged
  // candidate may hide a younger match of its slice, which matters only if
  // the candidate is older than the pick, and that can only be the case once
  // the candidate is taken. Each bound is ordered against every candidate,
  // its own two coming ordered from the strip.
  logic [7:0]              tail_before;
  logic                    bound_before_pick [4][8];

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      tail_before[d] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if ((c != d) && land_valid[c] && tail[c] && order[c][d]) begin
          tail_before[d] = 1'b1;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d < 8; d++) begin
        bound_before_pick[p][d] = (d/2 == p) ? hidden_before[d] : older(hidden[p], seq[d]);
      end
    end
  end

  // one-hot reads of the pick
  logic [HANDLE_W-1:0]     pick_handle;
  logic [RESULT_SEQ_W-1:0] pick_seq;
  logic [INDEX_W-1:0]      pick_index;
  logic [SLICE_W-1:0]      pick_slice;
  logic                    pick_tail;
  logic [3:0]              pick_bound;
  logic                    tail_older;

  always_comb begin
    pick_handle = '0;
    pick_seq = '0;
    pick_index = '0;
    pick_slice = '0;
    pick_tail = 1'b0;
    pick_bound = '0;
    for (int c = 0; c < 8; c++) begin
      pick_handle = pick_handle | (handle[c] & {HANDLE_W{pick[c]}});
      pick_seq = pick_seq | (seq[c][RESULT_SEQ_W-1:0] & {RESULT_SEQ_W{pick[c]}});
      pick_index = pick_index | (index[c] & {INDEX_W{pick[c]}});
      pick_slice = pick_slice | (slice[c] & {SLICE_W{pick[c]}});
      pick_tail = pick_tail | (tail_before[c] && pick[c]);
      for (int p = 0; p < 4; p++) begin
        pick_bound[p] = pick_bound[p] | (bound_before_pick[p][c] && pick[c]);
      end
    end
    tail_older = final_has ? pick_tail : |(land_valid & tail);
  end

  // stage 11 flops
  logic                    win_valid;
  logic [RESULT_SEQ_W-1:0] win_seq;
  logic [HANDLE_W-1:0]     win_handle;
  logic [INDEX_W-1:0]      win_index;
  logic [SLICE_W-1:0]      win_slice;
  logic                    more;
  logic                    stale;
  logic                    tail_flag;
  logic [3:0]              bound_flag;
  logic [3:0]              unknown;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      more <= 1'b0;
      stale <= 1'b0;
      tail_flag <= 1'b0;
      bound_flag <= '0;
    end else begin
      win_valid <= final_has;
      more <= land_more;
      stale <= land_stale;
      tail_flag <= tail_older;
      bound_flag <= hidden_valid;
    end
  end

  always_ff @(posedge clk) begin
    win_seq <= pick_seq;
    win_handle <= pick_handle;
    unknown <= pick_bound;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < RECORDS; e++) begin
        record_valid[e] <= 1'b0;
      end
    end else begin
      record_valid[0] <= search && final_has && !land_more;
      for (int e = 1; e < RECORDS; e++) begin
        record_valid[e] <= record_valid[e-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      won <= '0;
    end else begin
      won <= (search && !land_more) ? pick : '0;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    record_ring[0] <= ring;
    record_slice[0] <= pick_slice;
    record_index[0] <= pick_index;
    for (int e = 1; e < RECORDS; e++) begin
      record_ring[e] <= record_ring[e-1];
      record_slice[e] <= record_slice[e-1];
      record_index[e] <= record_index[e-1];
    end
  end

  assign win_slice = record_slice[0];
  assign win_index = record_index[0];

  // stage 11: an entry held back by a pair matters only if it could be
  // older than the chosen candidate
  logic                    unknown_older;

  always_comb begin
    unknown_older = tail_flag;
    for (int p = 0; p < 4; p++) begin
      if (bound_flag[p] && (!win_valid || unknown[p])) begin
        unknown_older = 1'b1;
      end
    end
  end

  // verdict
  logic                    is_search;
  logic                    killed;
  logic                    go_on;
  logic                    squash_self;
  logic                    hit;
  logic                    miss;
  logic                    searched;

  assign is_search = verdict_valid && ((verdict_kind == SLOT_SEARCH_FIRST) || (verdict_kind == SLOT_SEARCH_NEXT));
  assign killed = is_search && !verdict_live;
  assign searched = is_search && verdict_live;
  assign go_on = searched && more && !verdict_older;
  assign squash_self = searched && ((more && verdict_older) || (!more && unknown_older));
  assign hit = searched && !more && !unknown_older && win_valid;
  assign miss = searched && !more && !unknown_older && !win_valid;

  // Status and sequence depend only on flops, and the place takes them from
  // every slot with a request. Only result_write waits for the verdict.
  assign result_slot = verdict_valid && (is_search || (verdict_kind == SLOT_APPEND) || (verdict_kind == KIND_SPILL) || (verdict_kind == KIND_ERROR));
  assign result_write = hit || miss || (verdict_valid && ((verdict_kind == SLOT_APPEND) || (verdict_kind == KIND_SPILL) || (verdict_kind == KIND_ERROR)));

  always_comb begin
    if (is_search) begin
      result_status = win_valid ? ST_HIT : (verdict_spilled ? ST_MISS_SPILLED : ST_MISS);
      result_seq = win_seq;
    end else if (verdict_kind == SLOT_APPEND) begin
      result_status = ST_APPENDED;
      result_seq = verdict_seq;
    end else if (verdict_kind == KIND_SPILL) begin
      result_status = ST_SPILLED;
      result_seq = verdict_seq;
    end else begin
      result_status = ST_ERROR;
      result_seq = verdict_seq;
    end
  end

  assign result_place = verdict_place;
  assign result_hit = hit;
  assign result_handle = win_handle;

  assign retire_valid = hit;
  assign retire_tenant = verdict_tenant;

  assign continue_valid = go_on;
  assign continue_ring = {verdict_tenant, verdict_list};
  assign continue_context = verdict_context;
  assign continue_place = verdict_place;
  assign complete_valid = hit || miss;
  assign complete_ring = {verdict_tenant, verdict_list};

  assign squash_now = go_on || squash_self;
  assign squash_ring = {verdict_tenant, verdict_list};

  // Reissues are pushed in the verdict cycle, so the list's pending count
  // holds new searches from the next grant on. The grant of this cycle is
  // caught by the squash one stage later.
  assign reissue_push = killed || squash_self;
  assign reissue_tenant = verdict_tenant;
  assign reissue_place = verdict_place;
  assign reissue_list = verdict_list;

  // context release one cycle after the verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= is_search && !go_on;
    end
  end

  always_ff @(posedge clk) begin
    release_context <= verdict_context;
  end

  // stale entries mark the list full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_full_set <= '0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        list_full_set[r] <= searched && stale && !verdict_newer && ({verdict_tenant, verdict_list} == RING_W'(r));
      end
    end
  end

  // retire flops at the end of stage 11, launched by the strips at the end of 12
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_launch <= 1'b0;
    end else begin
      retire_launch <= hit;
    end
  end

  always_ff @(posedge clk) begin
    retire_ring <= {verdict_tenant, verdict_list};
  end

  // The record's second entry is the retire copy. A flop of its own would be
  // its exact twin, which synthesis merges.
  assign retire_slice = record_slice[1];
  assign retire_index = record_index[1];

endmodule
