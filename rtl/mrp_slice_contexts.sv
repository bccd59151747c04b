// Search contexts of one slice: descriptor, cursor and running best of each search
//
// A first slot writes the descriptor (key, wildcards, bound) and every search slot
// writes the cursor (next position, its last-row flag and positions left) at the
// end of cycle 5. Cursor and bound are read in cycle 5, key and wildcards in cycle
// 6, and the running best (two oldest matches and the third-match flag) is fetched
// in cycle 6 and written back at the end of cycle 7. Every word of every context
// has its own clock gate, so the write buses need no hold multiplexer.
module mrp_slice_contexts
  import mrp_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,

  // cycle 5: descriptor and cursor, context one-hot
  input  logic [SEARCH_CONTEXTS-1:0]   slot_select,
  input  logic                         descriptor_write,
  input  logic [KEY_W-1:0]             descriptor_key,
  input  logic [WILD_W-1:0]            descriptor_wild,
  input  logic [SEQ_W-1:0]             descriptor_bound,
  input  logic                         cursor_write,
  input  logic [POSITION_W-1:0]        cursor_position_next,
  input  logic                         cursor_last_next,
  input  logic [POSITION_W:0]          cursor_remaining_next,
  output logic [POSITION_W-1:0]        cursor_position,
  output logic                         cursor_last,
  output logic [POSITION_W:0]          cursor_remaining,
  output logic [SEQ_W-1:0]             cursor_bound,

  // cycle 6: descriptor read, running best fetch
  input  logic                         compare_search,
  output logic [KEY_W-1:0]             compare_key,
  output logic [WILD_W-1:0]            compare_wild,
  output logic [1:0][SEQ_W-1:0]        compare_best_seq,

  // cycle 7: running best
  input  logic                         best_write,
  input  logic [1:0]                   best_hit_next,
  input  logic                         best_excess_next,
  input  logic [1:0][SEQ_W-1:0]        best_seq_next,
  input  logic [1:0][HANDLE_W-1:0]     best_handle_next,
  input  logic [1:0][INDEX_W-1:0]      best_index_next,
  output logic [1:0]                   best_hit,
  output logic                         best_excess,
  output logic [1:0][SEQ_W-1:0]        best_seq,
  output logic [1:0][HANDLE_W-1:0]     best_handle,
  output logic [1:0][INDEX_W-1:0]      best_index
);

  localparam int COUNT_W = POSITION_W + 1;
  localparam int DESCRIPTOR_W = KEY_W + WILD_W;
  localparam int CURSOR_W = POSITION_W + 1 + COUNT_W;
  localparam int BEST_W = 2 + 1 + 2 * (SEQ_W + HANDLE_W + INDEX_W);

  // storage
  logic [DESCRIPTOR_W-1:0] descriptor [SEARCH_CONTEXTS];
  logic [SEQ_W-1:0]        bound [SEARCH_CONTEXTS];
  logic [CURSOR_W-1:0]     cursor [SEARCH_CONTEXTS];
  logic [BEST_W-1:0]       best [SEARCH_CONTEXTS];

  // The one-hot context select follows the slot down the pipeline, so every
  // read is a plain AND-OR tree without a decoder.
  logic [SEARCH_CONTEXTS-1:0] compare_select;
  logic [SEARCH_CONTEXTS-1:0] pick_select;

  always_ff @(posedge clk) begin
    compare_select <= slot_select;
    pick_select <= compare_select;
  end

  // words of each context
  for (genvar c = 0; c < SEARCH_CONTEXTS; c++) begin : g_context
    logic                    descriptor_clk;
    logic                    cursor_clk;
    logic                    best_clk;
    logic [DESCRIPTOR_W-1:0] context_descriptor;
    logic [SEQ_W-1:0]        context_bound;
    logic [CURSOR_W-1:0]     context_cursor;
    logic [BEST_W-1:0]       context_best;

    mrp_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (descriptor_write & slot_select[c]),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      context_descriptor <= {descriptor_key, descriptor_wild};
      context_bound <= descriptor_bound;
    end

    mrp_clock_gate u_cursor_gate (
      .clk         (clk),
      .enable      (cursor_write & slot_select[c]),
      .test_enable (scan_en),
      .gated_clk   (cursor_clk)
    );

    always_ff @(posedge cursor_clk) begin
      context_cursor <= {cursor_position_next, cursor_last_next, cursor_remaining_next};
    end

    mrp_clock_gate u_best_gate (
      .clk         (clk),
      .enable      (best_write & pick_select[c]),
      .test_enable (scan_en),
      .gated_clk   (best_clk)
    );

    always_ff @(posedge best_clk) begin
      context_best <= {best_hit_next, best_excess_next, best_seq_next, best_handle_next, best_index_next};
    end

    assign descriptor[c] = context_descriptor;
    assign bound[c] = context_bound;
    assign cursor[c] = context_cursor;
    assign best[c] = context_best;
  end

  // reads, each bit a balanced AND-OR over the contexts
  logic [CURSOR_W-1:0]     cursor_read;
  logic [SEQ_W-1:0]        bound_read;
  logic [DESCRIPTOR_W-1:0] descriptor_read;
  logic [BEST_W-1:0]       best_read;

  always_comb begin
    logic [SEARCH_CONTEXTS-1:0] column;
    for (int i = 0; i < CURSOR_W; i++) begin
      for (int c = 0; c < SEARCH_CONTEXTS; c++) begin
        column[c] = cursor[c][i];
      end
      cursor_read[i] = |(column & slot_select);
    end
    for (int i = 0; i < SEQ_W; i++) begin
      for (int c = 0; c < SEARCH_CONTEXTS; c++) begin
        column[c] = bound[c][i];
      end
      bound_read[i] = |(column & slot_select);
    end
    for (int i = 0; i < DESCRIPTOR_W; i++) begin
      for (int c = 0; c < SEARCH_CONTEXTS; c++) begin
        column[c] = descriptor[c][i];
      end
      descriptor_read[i] = |(column & compare_select);
    end
    for (int i = 0; i < BEST_W; i++) begin
      for (int c = 0; c < SEARCH_CONTEXTS; c++) begin
        column[c] = best[c][i];
      end
      best_read[i] = |(column & compare_select);
    end
  end

  assign {cursor_position, cursor_last, cursor_remaining} = cursor_read;
  assign cursor_bound = bound_read;
  assign compare_best_seq = best_read[2 * (HANDLE_W + INDEX_W) +: 2 * SEQ_W];
  assign {compare_key, compare_wild} = descriptor_read;

  // The running best is fetched a cycle early to keep the read off the pick
  // path. Slots of one context are further apart than the fetch and the
  // write back, so the fetched copy is never stale.
  logic              fetch_clk;
  logic [BEST_W-1:0] best_fetched;

  mrp_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (compare_search),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    best_fetched <= best_read;
  end

  assign {best_hit, best_excess, best_seq, best_handle, best_index} = best_fetched;

endmodule
