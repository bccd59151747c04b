// Stage 9 lands the four pairs in flops beside the merge, so stage 10 works on
// local flops only. Stage 10 skips every candidate that one of the four
// previous slots has won and merges the pairs to one, with the order of the
// candidates compared beside the skip, and keeps the winners of the last
// slots for itself and, in a copy of its own, for the strips. Stage 11 gives the verdict: complete
// with a hit or a miss, continue with the next slot, or squash. A continue or
// squash also squashes every younger search slot of the list in flight, and
// a search that needs another slot while an older search of its list was in
// flight at its first slot is squashed instead, because its running best may
// hold an entry that the older search has taken since.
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

  // winners 5 to 7 slots back, of the list of the slot in stage 7
  input  logic [RING_W-1:0]             claim_ring,
  output logic [2:0]                    winner_here,
  output logic [3*SLICE_W-1:0]          winner_slice,
  output logic [3*INDEX_W-1:0]          winner_index,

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
  localparam int COPIES = WINNER_SLOTS - RECORDS;

  // Candidates and bounds are distinct matching entries of one search, whose
  // ages lie below 2^22, so the sign of their 23-bit difference orders them
  // and no zero test is needed.
  function automatic logic older(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-2:0] difference;
    difference = b[SEQ_W-2:0] - a[SEQ_W-2:0];
    return !difference[SEQ_W-2];
  endfunction

  // Recent winners. Entry 0 is the slot one ahead of the slot in stage 10,
  // and the merge checks entries 0 to 3. When a slot is in stage 7, entries 1
  // to 3 are five to seven slots ahead of it, and the strips take those from
  // a copy. The copy keeps the record's flops beside the merge instead of
  // halfway to the strips. The south pairs' half of the merge checks a second
  // copy, so each half can sit beside its own landing flops. Every copy is
  // kept, or synthesis would merge them. The strips' copy is also stored
  // inverted, because the keep attribute alone did not stop synthesis from
  // merging it with the record entry of the same input, which sits beside
  // the merge. The south copy is left to that merge, because a separate one
  // beside the south landing flops puts a second, distant load on the merge's
  // own pick.
  logic                    record_valid [RECORDS];
  logic [RING_W-1:0]       record_ring [RECORDS];
  logic [SLICE_W-1:0]      record_slice [RECORDS];
  logic [INDEX_W-1:0]      record_index [RECORDS];
  logic                    south_valid [RECORDS];
  logic [SLICE_W-1:0]      south_slice [RECORDS];
  logic [INDEX_W-1:0]      south_index [RECORDS];
  logic                    copy_valid [COPIES];
  logic [RING_W-1:0]       copy_ring [COPIES];
  logic [SLICE_W-1:0]      copy_slice [COPIES];
  logic [INDEX_W-1:0]      copy_index [COPIES];

  logic                    copy_valid_n [COPIES];
  logic [RING_W-1:0]       copy_ring_n [COPIES];
  logic [SLICE_W-1:0]      copy_slice_n [COPIES];
  logic [INDEX_W-1:0]      copy_index_n [COPIES];

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < COPIES; e++) begin
        copy_valid_n[e] <= 1'b1;
      end
    end else begin
      for (int e = 0; e < COPIES; e++) begin
        copy_valid_n[e] <= !record_valid[e];
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int e = 0; e < COPIES; e++) begin
      copy_ring_n[e] <= ~record_ring[e];
      copy_slice_n[e] <= ~record_slice[e];
      copy_index_n[e] <= ~record_index[e];
    end
  end

  always_comb begin
    for (int e = 0; e < COPIES; e++) begin
      copy_valid[e] = !copy_valid_n[e];
      copy_ring[e] = ~copy_ring_n[e];
      copy_slice[e] = ~copy_slice_n[e];
      copy_index[e] = ~copy_index_n[e];
    end
  end

  always_comb begin
    for (int e = 0; e < COPIES; e++) begin
      winner_here[e] = copy_valid[e] && (copy_ring[e] == claim_ring);
      winner_slice[e*SLICE_W +: SLICE_W] = copy_slice[e];
      winner_index[e*INDEX_W +: INDEX_W] = copy_index[e];
    end
  end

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

  // Stage 10: skip the candidates won by the four previous slots. Whether a
  // record is of the slot's list is registered a cycle ahead, from the ring
  // of the slot in stage 9.
  logic [RECORDS-1:0]      same_ring;
  logic [RECORDS-1:0]      south_same;
  logic [RECORDS-1:0]      record_here;
  logic [RECORDS-1:0]      south_here;

  (* keep *) always_ff @(posedge clk) begin
    same_ring[0] <= (ring == ring_next);
    for (int e = 1; e < RECORDS; e++) begin
      same_ring[e] <= (record_ring[e-1] == ring_next);
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    south_same[0] <= (ring == ring_next);
    for (int e = 1; e < RECORDS; e++) begin
      south_same[e] <= (record_ring[e-1] == ring_next);
    end
  end

  logic [7:0]              taken;
  logic [7:0]              open;
  logic [3:0]              has;
  logic [3:0]              rank;

  always_comb begin
    for (int e = 0; e < RECORDS; e++) begin
      record_here[e] = record_valid[e] && same_ring[e];
      south_here[e] = south_valid[e] && south_same[e];
    end
    for (int c = 0; c < 8; c++) begin
      taken[c] = 1'b0;
      for (int e = 0; e < RECORDS; e++) begin
        if ((c < 4) && record_here[e] && (record_slice[e] == slice[c]) && (record_index[e] == index[c])) begin
          taken[c] = 1'b1;
        end
        if ((c >= 4) && south_here[e] && (south_slice[e] == slice[c]) && (south_index[e] == index[c])) begin
          taken[c] = 1'b1;
        end
      end
      open[c] = land_valid[c] && !taken[c];
    end
    for (int p = 0; p < 4; p++) begin
      has[p] = open[2*p] || open[2*p + 1];
      rank[p] = !open[2*p];
    end
  end

  // Order of every two candidates of different pairs, from the landing
  // flops beside the skip. order[p][q][i][j] is candidate 2p+i older than 2q+j.
  logic                    order [4][4][2][2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 2; j++) begin
            order[p][q][i][j] = 1'b0;
          end
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 2; j++) begin
            order[p][q][i][j] = older(seq[2*p + i], seq[2*q + j]);
            order[q][p][j][i] = !order[p][q][i][j];
          end
        end
      end
    end
    // within a pair the first candidate is the older
    for (int p = 0; p < 4; p++) begin
      order[p][p][0][1] = 1'b1;
    end
  end

  // The flagged candidates older than each possible pick, formed beside the
  // skip. A flagged candidate may hide a younger match of its slice, which
  // matters only if the candidate is older than the pick, and that can only
  // be the case once the candidate is taken.
  logic [7:0]              tail_before;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      tail_before[d] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if ((c != d) && land_valid[c] && tail[c] && order[c/2][d/2][c%2][d%2]) begin
          tail_before[d] = 1'b1;
        end
      end
    end
  end

  // The bound of each pair against every candidate, formed beside the skip
  // like the orders. Its own candidates come ordered from the strip.
  logic                    bound_before_pick [4][8];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d < 8; d++) begin
        if (d/2 == p) begin
          bound_before_pick[p][d] = hidden_before[d];
        end else begin
          bound_before_pick[p][d] = older(hidden[p], seq[d]);
        end
      end
    end
  end

  // Merge tree over the pairs' survivors. Each half reads its survivor's
  // fields while the two halves are compared, so the last select is two to one.
  logic [1:0]              half_has;
  logic [1:0]              half_pair [2];
  logic [1:0]              half_rank;
  logic [3:0]              half_select [2];
  logic [HANDLE_W-1:0]     half_handle [2];
  logic [RESULT_SEQ_W-1:0] half_seq [2];
  logic [INDEX_W-1:0]      half_index [2];
  logic [SLICE_W-1:0]      half_slice [2];
  logic [1:0]              half_tail;
  logic [3:0]              half_bound [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_has[h] = has[2*h] || has[2*h + 1];
      if (has[2*h] && (!has[2*h + 1] || order[2*h][2*h + 1][rank[2*h]][rank[2*h + 1]])) begin
        half_pair[h] = 2'(2*h);
        half_rank[h] = rank[2*h];
      end else begin
        half_pair[h] = 2'(2*h + 1);
        half_rank[h] = rank[2*h + 1];
      end
      for (int i = 0; i < 4; i++) begin
        half_select[h][i] = (half_pair[h][0] == i[1]) && (half_rank[h] == i[0]);
      end
      half_handle[h] = '0;
      half_seq[h] = '0;
      half_index[h] = '0;
      half_slice[h] = '0;
      half_tail[h] = 1'b0;
      half_bound[h] = '0;
      for (int i = 0; i < 4; i++) begin
        half_handle[h] = half_handle[h] | (handle[4*h + i] & {HANDLE_W{half_select[h][i]}});
        half_seq[h] = half_seq[h] | (seq[4*h + i][RESULT_SEQ_W-1:0] & {RESULT_SEQ_W{half_select[h][i]}});
        half_index[h] = half_index[h] | (index[4*h + i] & {INDEX_W{half_select[h][i]}});
        half_slice[h] = half_slice[h] | (slice[4*h + i] & {SLICE_W{half_select[h][i]}});
        half_tail[h] = half_tail[h] | (tail_before[4*h + i] && half_select[h][i]);
        for (int p = 0; p < 4; p++) begin
          half_bound[h][p] = half_bound[h][p] | (bound_before_pick[p][4*h + i] && half_select[h][i]);
        end
      end
    end
  end

  logic                    left_wins;
  logic                    final_has;
  logic                    tail_older;
  logic [INDEX_W-1:0]      pick_index;
  logic [SLICE_W-1:0]      pick_slice;

  always_comb begin
    left_wins = half_has[0] && (!half_has[1] || order[half_pair[0]][half_pair[1]][half_rank[0]][half_rank[1]]);
    final_has = half_has[0] || half_has[1];
    pick_index = left_wins ? half_index[0] : half_index[1];
    pick_slice = left_wins ? half_slice[0] : half_slice[1];
    if (final_has) begin
      tail_older = left_wins ? half_tail[0] : half_tail[1];
    end else begin
      tail_older = |(land_valid & tail);
    end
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
  logic [3:0]              unknown_left;
  logic [3:0]              unknown_right;
  logic                    left_won;
  logic [RESULT_SEQ_W-1:0] half_win_seq [2];
  logic [HANDLE_W-1:0]     half_win_handle [2];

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

  // The sequence and handle are chosen in stage 11, which keeps them off
  // the merge's last select.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_win_seq[h] <= half_seq[h];
      half_win_handle[h] <= half_handle[h];
    end
    unknown_left <= half_bound[0];
    unknown_right <= half_bound[1];
    left_won <= left_wins;
  end

  assign win_seq = left_won ? half_win_seq[0] : half_win_seq[1];
  assign win_handle = left_won ? half_win_handle[0] : half_win_handle[1];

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

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < RECORDS; e++) begin
        south_valid[e] <= 1'b0;
      end
    end else begin
      south_valid[0] <= search && final_has && !land_more;
      for (int e = 1; e < RECORDS; e++) begin
        south_valid[e] <= south_valid[e-1];
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    south_slice[0] <= pick_slice;
    south_index[0] <= pick_index;
    for (int e = 1; e < RECORDS; e++) begin
      south_slice[e] <= south_slice[e-1];
      south_index[e] <= south_index[e-1];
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
      if (bound_flag[p] && (!win_valid || (left_won ? unknown_left[p] : unknown_right[p]))) begin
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
    retire_slice <= win_slice;
    retire_ring <= {verdict_tenant, verdict_list};
    retire_index <= win_index;
  end

endmodule
