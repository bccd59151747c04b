// Stages 6 to 8 for two neighbouring slices. In stages 6 and 7 the strip
// registers the slot, and in stage 7 the three older recent winners of the
// slot's list that name one of its two slices, so stage 8 checks each slice's two reported
// candidates against local flops only, and the two oldest survivors of the
// pair are registered. The final merge checks the four younger winners
// itself and may take both
// candidates of a pair, so the strip also passes what lies behind them: each
// candidate that is the last one kept of a slice with a third match is
// flagged, and the bound holds the oldest entry of the pair not passed on.
// The strip also launches the retire to its two slices.
module mrp_strip_merge
  import mrp_pkg::*;
#(
  parameter logic [1:0] PAIR = 2'd0
)
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // the slot in stage 6, and the winners 5 to 7 slots before the slot in
  // stage 7 of that slot's list
  input  logic                        search,
  input  logic [CONTEXT_W-1:0]        search_context,
  input  logic [2:0]                  winner_here,
  input  logic [3*SLICE_W-1:0]        winner_slice,
  input  logic [3*INDEX_W-1:0]        winner_index,

  // reports of the even and odd slice
  input  logic [1:0]                  rpt_valid,
  input  logic [2*CONTEXT_W-1:0]      rpt_context,
  input  logic [3:0]                  rpt_hit,
  input  logic [4*SEQ_W-1:0]          rpt_seq,
  input  logic [4*HANDLE_W-1:0]       rpt_handle,
  input  logic [4*INDEX_W-1:0]        rpt_index,
  input  logic [1:0]                  rpt_excess,
  input  logic [1:0]                  rpt_more,
  input  logic [1:0]                  rpt_stale,

  // two oldest candidates of the pair, and what lies behind them
  output logic [1:0]                  pair_valid,
  output logic [2*SEQ_W-1:0]          pair_seq,
  output logic [2*HANDLE_W-1:0]       pair_handle,
  output logic [2*INDEX_W-1:0]        pair_index,
  output logic [2*SLICE_W-1:0]        pair_slice,
  output logic [1:0]                  pair_tail,
  output logic                        bound_valid,
  output logic [SEQ_W-1:0]            bound_seq,
  output logic [1:0]                  bound_before,
  output logic                        more,
  output logic                        stale,

  // retire from the verdict flops, launched to the two slices
  input  logic                        retire_valid,
  input  logic [SLICE_W-1:0]          retire_slice,
  input  logic [RING_W-1:0]           retire_ring,
  input  logic [INDEX_W-1:0]          retire_index,
  output logic                        verdict_retire,
  output logic [SLICE_W-1:0]          verdict_slice,
  output logic [RING_W-1:0]           verdict_ring,
  output logic [INDEX_W-1:0]          verdict_index
);

  // Candidates and bounds are distinct matching entries of one search, whose
  // ages lie below 2^22, so the sign of their 23-bit difference orders them
  // and no zero test is needed.
  function automatic logic older(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-2:0] difference;
    difference = b[SEQ_W-2:0] - a[SEQ_W-2:0];
    return !difference[SEQ_W-2];
  endfunction

  // Stages 6 and 7: the slot's view, registered twice on its way along the
  // strip, and the winners of this pair. The four strips register the same
  // slot view, so their flops are kept, or synthesis would merge them into
  // one. A winner's index is loaded only for this pair. The claims need no
  // reset, because no report counts while the slot view is in reset.
  logic                    early_search;
  logic [CONTEXT_W-1:0]    early_context;
  logic                    slot_search;
  logic [CONTEXT_W-1:0]    slot_context;
  logic [2:0]              claim [2];
  logic [INDEX_W-1:0]      claim_index [3];

  (* keep *) always_ff @(posedge clk) begin
    early_search <= rst_n && search;
    if (search) begin
      early_context <= search_context;
    end
    slot_search <= rst_n && early_search;
    if (early_search) begin
      slot_context <= early_context;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      claim[0][e] <= winner_here[e] && (winner_slice[e*SLICE_W +: SLICE_W] == {PAIR, 1'b0});
      claim[1][e] <= winner_here[e] && (winner_slice[e*SLICE_W +: SLICE_W] == {PAIR, 1'b1});
    end
  end

  for (genvar e = 0; e < 3; e++) begin : gen_claim
    logic               claim_clk;
    logic [INDEX_W-1:0] held_index;

    mrp_clock_gate u_claim_gate (
      .clk         (clk),
      .enable      (winner_here[e] && (winner_slice[e*SLICE_W + 1 +: 2] == PAIR)),
      .test_enable (scan_en),
      .gated_clk   (claim_clk)
    );

    always_ff @(posedge claim_clk) begin
      held_index <= winner_index[e*INDEX_W +: INDEX_W];
    end

    assign claim_index[e] = held_index;
  end

  // stage 8 candidates: slice x, rank j at index 2x+j
  logic [1:0]              report_ok;
  logic [3:0]              present;
  logic [3:0]              taken;
  logic [3:0]              kept;
  logic [SEQ_W-1:0]        seq [4];
  logic [HANDLE_W-1:0]     handle [4];
  logic [INDEX_W-1:0]      index [4];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      report_ok[x] = slot_search && rpt_valid[x] && (rpt_context[x*CONTEXT_W +: CONTEXT_W] == slot_context);
    end
    for (int c = 0; c < 4; c++) begin
      seq[c] = rpt_seq[c*SEQ_W +: SEQ_W];
      handle[c] = rpt_handle[c*HANDLE_W +: HANDLE_W];
      index[c] = rpt_index[c*INDEX_W +: INDEX_W];
      present[c] = report_ok[c/2] && rpt_hit[c];
      taken[c] = 1'b0;
      for (int e = 0; e < 3; e++) begin
        if (claim[c/2][e] && (claim_index[e] == index[c])) begin
          taken[c] = 1'b1;
        end
      end
      kept[c] = present[c] && !taken[c];
    end
  end

  // first and second survivor of each slice, and the last one kept of a
  // slice that saw a third match
  logic [1:0]              has_first;
  logic [1:0]              has_second;
  logic [1:0]              first_rank;
  logic [3:0]              tail;
  logic [1:0]              unknown;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      has_first[x] = kept[2*x] || kept[2*x + 1];
      has_second[x] = kept[2*x] && kept[2*x + 1];
      first_rank[x] = !kept[2*x];
      tail[2*x] = report_ok[x] && rpt_excess[x] && kept[2*x] && !kept[2*x + 1];
      tail[2*x + 1] = report_ok[x] && rpt_excess[x] && kept[2*x + 1];
      unknown[x] = report_ok[x] && rpt_excess[x] && present[2*x] && present[2*x + 1] && !kept[2*x] && !kept[2*x + 1];
    end
  end

  // order between the even and odd slice's candidates, computed beside the check
  logic                    even_older [2][2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        even_older[i][j] = older(seq[i], seq[2 + j]);
      end
    end
  end

  // two oldest of the pair
  logic                    even_wins;
  logic [1:0]              pick0;
  logic [1:0]              pick1;
  logic                    valid0;
  logic                    valid1;

  always_comb begin
    even_wins = has_first[0] && (!has_first[1] || even_older[first_rank[0]][first_rank[1]]);
    pick0 = 2'd0;
    pick1 = 2'd0;
    valid0 = has_first[0] || has_first[1];
    valid1 = 1'b0;
    if (even_wins) begin
      pick0 = {1'b0, first_rank[0]};
      if (has_second[0] && (!has_first[1] || even_older[1][first_rank[1]])) begin
        pick1 = 2'd1;
        valid1 = 1'b1;
      end else if (has_first[1]) begin
        pick1 = {1'b1, first_rank[1]};
        valid1 = 1'b1;
      end
    end else if (has_first[1]) begin
      pick0 = {1'b1, first_rank[1]};
      if (has_first[0] && (!has_second[1] || even_older[first_rank[0]][1])) begin
        pick1 = {1'b0, first_rank[0]};
        valid1 = 1'b1;
      end else if (has_second[1]) begin
        pick1 = 2'd3;
        valid1 = 1'b1;
      end
    end
  end

  // The pair holds back every kept candidate that two older kept ones pass,
  // and the bound is the oldest of them, the one with exactly two older. It
  // is found from the kept bits and the orders beside the picks, and it
  // exists only when three are kept, so never beside an unknown slice, whose
  // unseen match is younger than its second candidate.
  logic                    behind [4][4];
  logic [3:0]              third;
  logic [SEQ_W-1:0]        hidden_seq;
  logic                    unknown_even;
  logic [1:0]              hidden_before;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 4; d++) begin
        if (c/2 == d/2) begin
          behind[c][d] = (d < c);
        end else if (d < 2) begin
          behind[c][d] = even_older[d][c - 2];
        end else begin
          behind[c][d] = !even_older[c][d - 2];
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      logic [2:0] count;
      count = '0;
      for (int d = 0; d < 4; d++) begin
        if ((d != c) && kept[d] && behind[c][d]) begin
          count = count + 3'd1;
        end
      end
      third[c] = kept[c] && (count == 3'd2);
    end
    unknown_even = unknown[0] && (!unknown[1] || even_older[1][1]);
    if (|third) begin
      hidden_seq = '0;
      for (int c = 0; c < 4; c++) begin
        hidden_seq = hidden_seq | (seq[c] & {SEQ_W{third[c]}});
      end
    end else begin
      hidden_seq = unknown_even ? seq[1] : seq[3];
    end
  end

  // The bound's order against the pair's own candidates, from the compares
  // above. A third kept candidate is younger than both, and an unknown
  // slice's candidate is compared with the first and second kept ones of the
  // other slice.
  always_comb begin
    hidden_before[0] = !(|third) && (unknown_even ? even_older[1][first_rank[1]] : !even_older[first_rank[0]][1]);
    hidden_before[1] = !(|third) && (unknown_even ? even_older[1][1] : !even_older[1][1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
      bound_valid <= 1'b0;
      more <= 1'b0;
      stale <= 1'b0;
    end else begin
      pair_valid <= {valid1, valid0};
      bound_valid <= (|third) || (|unknown);
      more <= (report_ok[0] && rpt_more[0]) || (report_ok[1] && rpt_more[1]);
      stale <= (report_ok[0] && rpt_stale[0]) || (report_ok[1] && rpt_stale[1]);
    end
  end

  // one-hot reads of the two picks
  logic [SEQ_W-1:0]        seq0;
  logic [SEQ_W-1:0]        seq1;
  logic [HANDLE_W-1:0]     handle0;
  logic [HANDLE_W-1:0]     handle1;
  logic [INDEX_W-1:0]      index0;
  logic [INDEX_W-1:0]      index1;

  always_comb begin
    seq0 = '0;
    seq1 = '0;
    handle0 = '0;
    handle1 = '0;
    index0 = '0;
    index1 = '0;
    for (int c = 0; c < 4; c++) begin
      seq0 = seq0 | (seq[c] & {SEQ_W{pick0 == 2'(c)}});
      seq1 = seq1 | (seq[c] & {SEQ_W{pick1 == 2'(c)}});
      handle0 = handle0 | (handle[c] & {HANDLE_W{pick0 == 2'(c)}});
      handle1 = handle1 | (handle[c] & {HANDLE_W{pick1 == 2'(c)}});
      index0 = index0 | (index[c] & {INDEX_W{pick0 == 2'(c)}});
      index1 = index1 | (index[c] & {INDEX_W{pick1 == 2'(c)}});
    end
  end

  always_ff @(posedge clk) begin
    pair_seq <= {seq1, seq0};
    pair_handle <= {handle1, handle0};
    pair_index <= {index1, index0};
    pair_slice <= {PAIR, pick1[1], PAIR, pick0[1]};
    pair_tail <= {valid1 && tail[pick1], valid0 && tail[pick0]};
    bound_seq <= hidden_seq;
    bound_before <= hidden_before;
  end

  // retire launch for this pair's slices
  logic                    retire_mine;

  assign retire_mine = retire_valid && (retire_slice[SLICE_W-1:1] == PAIR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_retire <= 1'b0;
    end else begin
      verdict_retire <= retire_mine;
    end
  end

  logic                    retire_clk;

  mrp_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (retire_mine),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  // Stored inverted: the verdict flops feed these straight from QN, and QN
  // then drives the slice pins without an inverter.
  logic [SLICE_W-1:0]      verdict_slice_n;
  logic [RING_W-1:0]       verdict_ring_n;
  logic [INDEX_W-1:0]      verdict_index_n;

  always_ff @(posedge retire_clk) begin
    verdict_slice_n <= ~retire_slice;
    verdict_ring_n <= ~retire_ring;
    verdict_index_n <= ~retire_index;
  end

  assign verdict_slice = ~verdict_slice_n;
  assign verdict_ring = ~verdict_ring_n;
  assign verdict_index = ~verdict_index_n;

endmodule
