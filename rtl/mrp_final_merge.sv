// Stage 9 merges the four pairs to one candidate, skipping a candidate that
// the previous slot has just won, and keeps the winners of the last slots for
// the strips. Stage 10 gives the verdict: complete with a hit or a miss,
// continue with the next slot, or squash. A continue or squash also squashes
// every younger search slot of the list in flight, and a search that needs
// another slot while an older search of its list was in flight at its first
// slot is squashed instead, because its running best may hold an entry that
// the older search has taken since.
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
  input  logic [3:0]                    pair_last,
  input  logic [3:0]                    unknown_valid,
  input  logic [4*SEQ_W-1:0]            unknown_seq,
  input  logic [3:0]                    pair_more,
  input  logic [3:0]                    pair_stale,

  // the slot in stage 9
  input  logic                          search,
  input  logic [RING_W-1:0]             ring,

  // recent winners of the list of the slot in stage 8, for the strips
  input  logic [RING_W-1:0]             strip_ring,
  output logic [4:0]                    winner_here,
  output logic [5*SLICE_W-1:0]          winner_slice,
  output logic [5*INDEX_W-1:0]          winner_index,

  // the slot in stage 10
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

  // context release, in the cycle that the slices apply the verdict
  output logic                          release_valid,
  output logic [CONTEXT_W-1:0]          release_context,

  // stale entry seen
  output logic [RINGS-1:0]              list_full_set,

  // verdict launch flops
  output logic                          verdict_retire,
  output logic [SLICE_W-1:0]            verdict_slice,
  output logic [RING_W-1:0]             verdict_ring,
  output logic [INDEX_W-1:0]            verdict_index
);

  localparam logic [2:0] KIND_SPILL = 3'd5;
  localparam logic [2:0] KIND_ERROR = 3'd6;
  localparam int UNKNOWN_SOURCES = 5;

  function automatic logic older(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = b - a;
    return !difference[SEQ_W-1] && (difference != '0);
  endfunction

  // recent winners, entry 0 is the slot now in stage 10
  logic                    record_valid [5];
  logic [RING_W-1:0]       record_ring [5];
  logic [SLICE_W-1:0]      record_slice [5];
  logic [INDEX_W-1:0]      record_index [5];

  always_comb begin
    for (int e = 0; e < 5; e++) begin
      winner_here[e] = record_valid[e] && (record_ring[e] == strip_ring);
      winner_slice[e*SLICE_W +: SLICE_W] = record_slice[e];
      winner_index[e*INDEX_W +: INDEX_W] = record_index[e];
    end
  end

  // stage 9: candidates c = 2p + rank
  logic [SEQ_W-1:0]        seq [8];
  logic [HANDLE_W-1:0]     handle [8];
  logic [INDEX_W-1:0]      index [8];
  logic [SLICE_W-1:0]      slice [8];
  logic [7:0]              taken;
  logic                    last_winner_here;

  assign last_winner_here = record_valid[0] && (record_ring[0] == ring);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      seq[c] = pair_seq[c*SEQ_W +: SEQ_W];
      handle[c] = pair_handle[c*HANDLE_W +: HANDLE_W];
      index[c] = pair_index[c*INDEX_W +: INDEX_W];
      slice[c] = pair_slice[c*SLICE_W +: SLICE_W];
      taken[c] = last_winner_here && (record_slice[0] == slice[c]) && (record_index[0] == index[c]);
    end
  end

  // survivor of each pair; only one location is checked, so at most one is taken
  logic [3:0]              has;
  logic [3:0]              rank;
  logic                    taken_last;

  always_comb begin
    taken_last = 1'b0;
    for (int p = 0; p < 4; p++) begin
      rank[p] = taken[2*p];
      has[p] = taken[2*p] ? pair_valid[2*p + 1] : pair_valid[2*p];
      if (pair_valid[2*p] && taken[2*p] && pair_last[p]) begin
        taken_last = 1'b1;
      end
    end
  end

  // first level of the tree with the order computed beside the check
  logic                    low_older [2][2][2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          low_older[h][i][j] = older(seq[4*h + i], seq[4*h + 2 + j]);
        end
      end
    end
  end

  logic [1:0]              half_has;
  logic [2:0]              half_pick [2];
  logic [2:0]              final_pick;
  logic                    final_has;
  logic                    left_wins;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_has[h] = has[2*h] || has[2*h + 1];
      if (has[2*h] && (!has[2*h + 1] || low_older[h][rank[2*h]][rank[2*h + 1]])) begin
        half_pick[h] = 3'(4*h + rank[2*h]);
      end else begin
        half_pick[h] = 3'(4*h + 2 + rank[2*h + 1]);
      end
    end
    left_wins = half_has[0] && (!half_has[1] || older(seq[half_pick[0]], seq[half_pick[1]]));
    final_pick = left_wins ? half_pick[0] : half_pick[1];
    final_has = half_has[0] || half_has[1];
  end

  // Each unknown slice's bound is compared here with both half winners, so
  // stage 10 only picks the comparison of the half that won.
  logic [SEQ_W-1:0]        bound [4];
  logic [UNKNOWN_SOURCES-1:0] bound_left;
  logic [UNKNOWN_SOURCES-1:0] bound_right;

  // The candidate taken by the last winner is at most one, so its compare
  // is formed for the first candidate of every pair and picked by the
  // taken check rather than after it.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      bound[p] = unknown_seq[p*SEQ_W +: SEQ_W];
      bound_left[p] = older(bound[p], seq[half_pick[0]]);
      bound_right[p] = older(bound[p], seq[half_pick[1]]);
    end
    bound_left[4] = 1'b0;
    bound_right[4] = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (pair_valid[2*p] && taken[2*p] && pair_last[p]) begin
        bound_left[4] = older(seq[2*p], seq[half_pick[0]]);
        bound_right[4] = older(seq[2*p], seq[half_pick[1]]);
      end
    end
  end

  // stage 10 flops
  logic                    win_valid;
  logic [SEQ_W-1:0]        win_seq;
  logic [HANDLE_W-1:0]     win_handle;
  logic [INDEX_W-1:0]      win_index;
  logic [SLICE_W-1:0]      win_slice;
  logic                    more;
  logic                    stale;
  logic [UNKNOWN_SOURCES-1:0] unknown_flag;
  logic [UNKNOWN_SOURCES-1:0] unknown_left;
  logic [UNKNOWN_SOURCES-1:0] unknown_right;
  logic                    left_won;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      more <= 1'b0;
      stale <= 1'b0;
      unknown_flag <= '0;
      for (int e = 0; e < 5; e++) begin
        record_valid[e] <= 1'b0;
      end
    end else begin
      win_valid <= final_has;
      more <= |pair_more;
      stale <= |pair_stale;
      unknown_flag <= {taken_last, unknown_valid};
      record_valid[0] <= search && final_has && !(|pair_more);
      for (int e = 1; e < 5; e++) begin
        record_valid[e] <= record_valid[e-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    win_seq <= seq[final_pick];
    win_handle <= handle[final_pick];
    win_index <= index[final_pick];
    win_slice <= slice[final_pick];
    unknown_left <= bound_left;
    unknown_right <= bound_right;
    left_won <= left_wins;
    record_ring[0] <= ring;
    record_slice[0] <= slice[final_pick];
    record_index[0] <= index[final_pick];
    for (int e = 1; e < 5; e++) begin
      record_ring[e] <= record_ring[e-1];
      record_slice[e] <= record_slice[e-1];
      record_index[e] <= record_index[e-1];
    end
  end

  // stage 10: a slice left unknown matters only if its unseen match could be
  // older than the chosen candidate
  logic                    unknown_older;

  always_comb begin
    unknown_older = 1'b0;
    for (int u = 0; u < UNKNOWN_SOURCES; u++) begin
      if (unknown_flag[u] && (!win_valid || (left_won ? unknown_left[u] : unknown_right[u]))) begin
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
      result_seq = win_seq[RESULT_SEQ_W-1:0];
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

  // context release two cycles after the verdict
  logic                    release_early;
  logic [CONTEXT_W-1:0]    release_early_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_early <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      release_early <= is_search && !go_on;
      release_valid <= release_early;
    end
  end

  always_ff @(posedge clk) begin
    release_early_context <= verdict_context;
    release_context <= release_early_context;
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

  // retire: verdict flops at the end of stage 10, launch flops at the end of 11
  logic                    retire_early;
  logic [SLICE_W-1:0]      retire_early_slice;
  logic [RING_W-1:0]       retire_early_ring;
  logic [INDEX_W-1:0]      retire_early_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_early <= 1'b0;
      verdict_retire <= 1'b0;
    end else begin
      retire_early <= hit;
      verdict_retire <= retire_early;
    end
  end

  always_ff @(posedge clk) begin
    retire_early_slice <= win_slice;
    retire_early_ring <= {verdict_tenant, verdict_list};
    retire_early_index <= win_index;
    verdict_slice <= retire_early_slice;
    verdict_ring <= retire_early_ring;
    verdict_index <= retire_early_index;
  end

endmodule
