// Oldest two of six candidates: the running best and the four entries of a slot
//
// Every matching candidate lies less than 2^22 behind the search's bound, so any
// two are ordered by the sign of their sequence difference. That order is formed
// in cycle 6 from the SRAM read data and registered, and in cycle 7 the candidate
// beaten by no other is first, the one beaten by exactly one is second, and a
// third match sets the excess flag.
module mrp_slice_pick
  import mrp_pkg::*;
(
  input  logic                           clk,

  // cycle 6: sequences to order
  input  logic [1:0][SEQ_W-1:0]          order_best_seq,
  input  logic [BANKS-1:0][SEQ_W-1:0]    order_seq,

  // cycle 7
  input  logic                           first,

  // running best of the earlier slots
  input  logic [1:0]                     best_hit,
  input  logic                           best_excess,
  input  logic [1:0][SEQ_W-1:0]          best_seq,
  input  logic [1:0][HANDLE_W-1:0]       best_handle,
  input  logic [1:0][INDEX_W-1:0]        best_index,

  // entries read by this slot
  input  logic [BANKS-1:0]               hit,
  input  logic [BANKS-1:0][SEQ_W-1:0]    seq,
  input  logic [BANKS-1:0][HANDLE_W-1:0] handle,
  input  logic [BANKS-1:0][INDEX_W-1:0]  index,

  // new running best
  output logic [1:0]                     pick_hit,
  output logic                           pick_excess,
  output logic [1:0][SEQ_W-1:0]          pick_seq,
  output logic [1:0][HANDLE_W-1:0]       pick_handle,
  output logic [1:0][INDEX_W-1:0]        pick_index
);

  localparam int CANDIDATES = 2 + BANKS;

  // candidates, running best first
  logic [CANDIDATES-1:0] match;
  logic [SEQ_W-1:0]      candidate_seq [CANDIDATES];
  logic [HANDLE_W-1:0]   candidate_handle [CANDIDATES];
  logic [INDEX_W-1:0]    candidate_index [CANDIDATES];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      match[k] = ~first & best_hit[k];
      candidate_seq[k] = best_seq[k];
      candidate_handle[k] = best_handle[k];
      candidate_index[k] = best_index[k];
    end
    for (int b = 0; b < BANKS; b++) begin
      match[2 + b] = hit[b];
      candidate_seq[2 + b] = seq[b];
      candidate_handle[2 + b] = handle[b];
      candidate_index[2 + b] = index[b];
    end
  end

  // Pairwise order: i goes ahead of j when seq(j) - seq(i) is not negative.
  // Ties go to the lower candidate. The running best is already in order.
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;

  logic [SEQ_W-1:0]      order_candidate [CANDIDATES];
  logic [PAIRS-1:0]      order_ahead;
  logic [PAIRS-1:0]      ordered;
  logic [CANDIDATES-1:0] ahead [CANDIDATES];

  always_comb begin
    logic [SEQ_W-1:0] difference;
    int               pair;
    for (int k = 0; k < 2; k++) begin
      order_candidate[k] = order_best_seq[k];
    end
    for (int b = 0; b < BANKS; b++) begin
      order_candidate[2 + b] = order_seq[b];
    end
    pair = 0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j > i) begin
          difference = order_candidate[j] - order_candidate[i];
          order_ahead[pair] = (i == 0 && j == 1) ? 1'b1 : ~difference[SEQ_W-1];
          pair++;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ordered <= order_ahead;
  end

  always_comb begin
    int pair;
    for (int i = 0; i < CANDIDATES; i++) begin
      ahead[i] = '0;
    end
    pair = 0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j > i) begin
          ahead[i][j] = ordered[pair];
          ahead[j][i] = ~ordered[pair];
          pair++;
        end
      end
    end
  end

  // ranks
  logic [CANDIDATES-1:0] oldest;
  logic [CANDIDATES-1:0] second;

  always_comb begin
    logic [CANDIDATES-1:0] beaten;
    logic [PAIRS-1:0]      beaten_pair;
    int                    pair;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        beaten[j] = (j != i) & match[j] & ahead[j][i];
      end
      pair = 0;
      for (int j = 0; j < CANDIDATES; j++) begin
        for (int k = 0; k < CANDIDATES; k++) begin
          if (k > j) begin
            beaten_pair[pair] = beaten[j] & beaten[k];
            pair++;
          end
        end
      end
      oldest[i] = match[i] & (beaten == '0);
      second[i] = match[i] & (beaten != '0) & (beaten_pair == '0);
    end
  end

  // third match
  logic [2:0] match_count;

  always_comb begin
    match_count = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      match_count = match_count + {2'b00, match[i]};
    end
  end

  assign pick_excess = (~first & best_excess) | (match_count > 3'd2);

  // select, each bit a balanced AND-OR over the candidates
  localparam int WORD_W = SEQ_W + HANDLE_W + INDEX_W;

  logic [WORD_W-1:0] word [CANDIDATES];
  logic [WORD_W-1:0] chosen [2];

  always_comb begin
    logic [CANDIDATES-1:0] column;
    for (int i = 0; i < CANDIDATES; i++) begin
      word[i] = {candidate_seq[i], candidate_handle[i], candidate_index[i]};
    end
    for (int k = 0; k < WORD_W; k++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        column[i] = word[i][k];
      end
      chosen[0][k] = |(column & oldest);
      chosen[1][k] = |(column & second);
    end
  end

  assign {pick_seq[0], pick_handle[0], pick_index[0]} = chosen[0];
  assign {pick_seq[1], pick_handle[1], pick_index[1]} = chosen[1];

  assign pick_hit = {second != '0, oldest != '0};

endmodule
