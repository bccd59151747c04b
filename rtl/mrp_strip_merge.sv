// Stages 6 to 8 for two neighbouring slices. The strip keeps its own copy of
// the final merge's record of recent winners, shifted along beside the
// compare, and registers the slot on its way along the strip. Stage 7
// compares the slot's list with the winners six and seven slots ahead and
// registers a claim for each, so stage 8 only matches the claimed words
// against the reports before the two oldest survivors of the pair are
// registered. The final merge checks the five younger winners itself and may
// take both candidates of a pair, so the strip also passes what lies behind
// them: each candidate that is the last one kept of a slice with a third
// match is flagged, and the bound holds the oldest entry of the pair not
// passed on. The strip also launches the retire to its two slices.
module mrp_strip_merge
  import mrp_pkg::*;
#(
  parameter logic [1:0] PAIR = 2'd0
)
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // the slot in stage 5, and the final merge's copy of the winner of the
  // slot four ahead of the slot in stage 8
  input  logic                        search,
  input  logic [CONTEXT_W-1:0]        search_context,
  input  logic [RING_W-1:0]           search_ring,
  input  logic                        winner_valid,
  input  logic [RING_W-1:0]           winner_ring,
  input  logic [SLICE_W-1:0]          winner_slice,
  input  logic [INDEX_W-1:0]          winner_index,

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
  output logic [1:0]                  verdict_retire,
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

  // Stages 6 to 8: the slot's view, registered three times on its way
  // along the strip. The first flops split the wire from the west column to
  // the far strips, which took most of a cycle. In stage 8 each slice has a
  // view of its own beside its report pins, the odd slice's held inverted so
  // that synthesis keeps the two apart. The four strips register the same
  // slot view, so their flops are kept, or synthesis would merge them into
  // one. The view needs no reset or hold of its own, because the search bit
  // comes from a flop that is reset.
  logic                    far_search;
  logic [CONTEXT_W-1:0]    far_context;
  logic [RING_W-1:0]       far_ring;
  logic                    early_search;
  logic [CONTEXT_W-1:0]    early_context;
  logic [RING_W-1:0]       early_ring;
  logic                    even_search;
  logic [CONTEXT_W-1:0]    even_context;
  logic                    odd_search_n;
  logic [CONTEXT_W-1:0]    odd_context_n;
  logic [1:0]              slot_search;
  logic [CONTEXT_W-1:0]    slot_context [2];

  (* keep *) always_ff @(posedge clk) begin
    far_search <= search;
    far_context <= search_context;
    far_ring <= search_ring;
    early_search <= far_search;
    early_context <= far_context;
    early_ring <= far_ring;
    even_search <= early_search;
    even_context <= early_context;
    odd_search_n <= !early_search;
    odd_context_n <= ~early_context;
  end

  assign slot_search = {!odd_search_n, even_search};
  assign slot_context[0] = even_context;
  assign slot_context[1] = ~odd_context_n;

  // Recent winners, shifted along from the final merge's copy. In stage 7
  // the first entry holds the winner of the slot six ahead and the second
  // that of the slot seven ahead. Of the slice only whether the winner lies
  // in this pair and which of its two slices is kept, and no entry needs a
  // reset, because no report counts while the slot view is in reset. The
  // first entry loads its ring, slice and index only for a winner of this
  // pair. Its clock gate keeps the four strips' shifts apart, because
  // synthesis merged them in spite of the keep attribute.
  logic [1:0]                  winner_mine;
  logic                        winner_load;
  logic                        winner_clk;
  logic                        first_odd;
  logic [RING_W-1:0]           first_ring;
  logic [INDEX_W-1:0]          first_index;
  logic                        second_odd;
  logic [RING_W-1:0]           second_ring;
  logic [1:0][INDEX_W-1:0]     held_index;

  assign winner_load = winner_valid && (winner_slice[SLICE_W-1:1] == PAIR);

  mrp_clock_gate u_winner_gate (
    .clk         (clk),
    .enable      (winner_load),
    .test_enable (scan_en),
    .gated_clk   (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    first_odd <= winner_slice[0];
    first_ring <= winner_ring;
    first_index <= winner_index;
  end

  (* keep *) always_ff @(posedge clk) begin
    winner_mine <= {winner_mine[0], winner_load};
    second_odd <= first_odd;
    second_ring <= first_ring;
  end

  // Stage 7 registers a claim for each slice and winner, and the winners'
  // words move on with them into stage 8. These flops belong beside the
  // slice pins, where the reports arrive.
  logic [1:0]              claim [2];

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      claim[x][0] <= winner_mine[0] && (first_odd == (x == 1)) && (first_ring == early_ring);
      claim[x][1] <= winner_mine[1] && (second_odd == (x == 1)) && (second_ring == early_ring);
    end
    held_index <= {held_index[0], first_index};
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
      report_ok[x] = slot_search[x] && rpt_valid[x] && (rpt_context[x*CONTEXT_W +: CONTEXT_W] == slot_context[x]);
    end
    for (int c = 0; c < 4; c++) begin
      seq[c] = rpt_seq[c*SEQ_W +: SEQ_W];
      handle[c] = rpt_handle[c*HANDLE_W +: HANDLE_W];
      index[c] = rpt_index[c*INDEX_W +: INDEX_W];
      present[c] = report_ok[c/2] && rpt_hit[c];
      taken[c] = 1'b0;
      for (int e = 0; e < 2; e++) begin
        if (claim[c/2][e] && (held_index[e] == index[c])) begin
          taken[c] = 1'b1;
        end
      end
      kept[c] = present[c] && !taken[c];
    end
  end

  // first survivor of each slice, and the last one kept of a slice that saw
  // a third match
  logic [1:0]              first_rank;
  logic [3:0]              tail;
  logic [1:0]              unknown;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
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

  // The two oldest kept candidates of the pair, and the bound, are found by
  // counting for each kept candidate the kept ones older than it, so each
  // pick is a one-hot select straight from the kept bits and the orders. The
  // pair holds back every kept candidate that two older kept ones pass, and
  // the bound is the oldest of them, the one with exactly two older. It
  // exists only when three are kept, so never beside an unknown slice, whose
  // unseen match is younger than its second candidate.
  logic                    behind [4][4];
  logic [3:0]              first;
  logic [3:0]              second;
  logic [3:0]              third;
  logic                    valid0;
  logic                    valid1;
  logic [SEQ_W-1:0]        hidden_seq;
  logic [3:0]              hidden_select;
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
      first[c] = kept[c] && (count == 3'd0);
      second[c] = kept[c] && (count == 3'd1);
      third[c] = kept[c] && (count == 3'd2);
    end
    valid0 = |kept;
    valid1 = |second;
    unknown_even = unknown[0] && (!unknown[1] || even_older[1][1]);

    // The unknown slice's second candidate stands in for a missing third,
    // so the bound is one AND-OR read over the four candidates.
    hidden_select[0] = third[0];
    hidden_select[1] = third[1] || (!(|third) && unknown_even);
    hidden_select[2] = third[2];
    hidden_select[3] = third[3] || (!(|third) && !unknown_even);
    hidden_seq = '0;
    for (int c = 0; c < 4; c++) begin
      hidden_seq = hidden_seq | (seq[c] & {SEQ_W{hidden_select[c]}});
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
      seq0 = seq0 | (seq[c] & {SEQ_W{first[c]}});
      seq1 = seq1 | (seq[c] & {SEQ_W{second[c]}});
      handle0 = handle0 | (handle[c] & {HANDLE_W{first[c]}});
      handle1 = handle1 | (handle[c] & {HANDLE_W{second[c]}});
      index0 = index0 | (index[c] & {INDEX_W{first[c]}});
      index1 = index1 | (index[c] & {INDEX_W{second[c]}});
    end
  end

  always_ff @(posedge clk) begin
    pair_seq <= {seq1, seq0};
    pair_handle <= {handle1, handle0};
    pair_index <= {index1, index0};
    pair_slice <= {PAIR, second[2] || second[3], PAIR, first[2] || first[3]};
    pair_tail <= {|(second & tail), |(first & tail)};
    bound_seq <= hidden_seq;
    bound_before <= hidden_before;
  end

  // retire launch for this pair's slices
  logic                    retire_mine;

  assign retire_mine = retire_valid && (retire_slice[SLICE_W-1:1] == PAIR);

  // Each slice has a retire flop of its own, so each can sit at its own
  // slice's pin, whose setup takes about 500 ps of the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_retire <= '0;
    end else begin
      verdict_retire[0] <= retire_valid && (retire_slice == {PAIR, 1'b0});
      verdict_retire[1] <= retire_valid && (retire_slice == {PAIR, 1'b1});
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
