// Stage 8 for two neighbouring slices. Each slice's two reported candidates
// are first checked against five of the six recent winners (the sixth is
// still being chosen and is checked in stage 9), and the two oldest survivors
// of the pair are registered. A slice whose both candidates were taken while
// it saw a third match is passed on as unknown, with the younger candidate's
// sequence, because the third can only be younger than that one.
module mrp_strip_merge
  import mrp_pkg::*;
#(
  parameter logic [1:0] PAIR = 2'd0
)
(
  input  logic                        clk,
  input  logic                        rst_n,

  // the slot in stage 8
  input  logic                        search,
  input  logic [CONTEXT_W-1:0]        search_context,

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

  // winners of the five slots before the previous one, of this slot's list
  input  logic [4:0]                  winner_here,
  input  logic [5*SLICE_W-1:0]        winner_slice,
  input  logic [5*INDEX_W-1:0]        winner_index,

  // two oldest candidates of the pair
  output logic [1:0]                  pair_valid,
  output logic [2*SEQ_W-1:0]          pair_seq,
  output logic [2*HANDLE_W-1:0]       pair_handle,
  output logic [2*INDEX_W-1:0]        pair_index,
  output logic [2*SLICE_W-1:0]        pair_slice,
  output logic                        pair_last,
  output logic                        unknown_valid,
  output logic [SEQ_W-1:0]            unknown_seq,
  output logic                        more,
  output logic                        stale
);

  function automatic logic older(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = b - a;
    return !difference[SEQ_W-1] && (difference != '0);
  endfunction

  // candidates: slice x, rank j at index 2x+j
  logic [1:0]              report_ok;
  logic [3:0]              present;
  logic [3:0]              taken;
  logic [3:0]              kept;
  logic [SEQ_W-1:0]        seq [4];
  logic [HANDLE_W-1:0]     handle [4];
  logic [INDEX_W-1:0]      index [4];
  logic [4:0]              entry_here [2];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      report_ok[x] = search && rpt_valid[x] && (rpt_context[x*CONTEXT_W +: CONTEXT_W] == search_context);
      for (int e = 0; e < 5; e++) begin
        entry_here[x][e] = winner_here[e] && (winner_slice[e*SLICE_W +: SLICE_W] == {PAIR, x[0]});
      end
    end
    for (int c = 0; c < 4; c++) begin
      seq[c] = rpt_seq[c*SEQ_W +: SEQ_W];
      handle[c] = rpt_handle[c*HANDLE_W +: HANDLE_W];
      index[c] = rpt_index[c*INDEX_W +: INDEX_W];
      present[c] = report_ok[c/2] && rpt_hit[c];
      taken[c] = 1'b0;
      for (int e = 0; e < 5; e++) begin
        if (entry_here[c/2][e] && (winner_index[e*INDEX_W +: INDEX_W] == index[c])) begin
          taken[c] = 1'b1;
        end
      end
      kept[c] = present[c] && !taken[c];
    end
  end

  // first and second survivor of each slice
  logic [1:0]              has_first;
  logic [1:0]              has_second;
  logic [1:0]              first_rank;
  logic [1:0]              last;
  logic [1:0]              unknown;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      has_first[x] = kept[2*x] || kept[2*x + 1];
      has_second[x] = kept[2*x] && kept[2*x + 1];
      first_rank[x] = !kept[2*x];
      last[x] = report_ok[x] && rpt_excess[x] && (kept[2*x] != kept[2*x + 1]);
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
  logic                    last0;

  always_comb begin
    even_wins = has_first[0] && (!has_first[1] || even_older[first_rank[0]][first_rank[1]]);
    pick0 = 2'd0;
    pick1 = 2'd0;
    valid0 = has_first[0] || has_first[1];
    valid1 = 1'b0;
    last0 = 1'b0;
    if (even_wins) begin
      pick0 = {1'b0, first_rank[0]};
      last0 = last[0];
      if (has_second[0] && (!has_first[1] || even_older[1][first_rank[1]])) begin
        pick1 = 2'd1;
        valid1 = 1'b1;
      end else if (has_first[1]) begin
        pick1 = {1'b1, first_rank[1]};
        valid1 = 1'b1;
      end
    end else if (has_first[1]) begin
      pick0 = {1'b1, first_rank[1]};
      last0 = last[1];
      if (has_first[0] && (!has_second[1] || even_older[first_rank[0]][1])) begin
        pick1 = {1'b0, first_rank[0]};
        valid1 = 1'b1;
      end else if (has_second[1]) begin
        pick1 = 2'd3;
        valid1 = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
      unknown_valid <= 1'b0;
      more <= 1'b0;
      stale <= 1'b0;
    end else begin
      pair_valid <= {valid1, valid0};
      unknown_valid <= |unknown;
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
    pair_last <= last0;
    if (unknown[0] && (!unknown[1] || even_older[1][1])) begin
      unknown_seq <= seq[1];
    end else begin
      unknown_seq <= seq[3];
    end
  end

endmodule
