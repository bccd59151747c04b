// search contexts: allocated at a first slot, released once the verdict is applied
module mrp_context_table
  import mrp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  output logic                        free_any,
  output logic [CONTEXT_W-1:0]        free_context,

  input  logic                        alloc_valid,
  input  logic [RING_W-1:0]           alloc_ring,

  input  logic                        release_valid,
  input  logic [CONTEXT_W-1:0]        release_context,

  output logic [RINGS-1:0]            ring_busy
);

  logic [SEARCH_CONTEXTS-1:0]  active;
  logic [RING_W-1:0]           ring [SEARCH_CONTEXTS];

  // lowest free context
  always_comb begin
    free_context = '0;
    for (int c = SEARCH_CONTEXTS - 1; c >= 0; c--) begin
      if (!active[c]) begin
        free_context = CONTEXT_W'(c);
      end
    end
  end

  // Whether any context is free is registered from the next state, so the
  // grant starts from a flop instead of a reduction of all contexts.
  logic [SEARCH_CONTEXTS-1:0]  active_next;

  always_comb begin
    for (int c = 0; c < SEARCH_CONTEXTS; c++) begin
      if (alloc_valid && (free_context == CONTEXT_W'(c))) begin
        active_next[c] = 1'b1;
      end else if (release_valid && (release_context == CONTEXT_W'(c))) begin
        active_next[c] = 1'b0;
      end else begin
        active_next[c] = active[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      free_any <= 1'b1;
    end else begin
      active <= active_next;
      free_any <= !(&active_next);
    end
  end

  for (genvar c = 0; c < SEARCH_CONTEXTS; c++) begin : gen_ring
    logic              ring_clk;
    logic [RING_W-1:0] held_ring;

    mrp_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (alloc_valid && (free_context == CONTEXT_W'(c))),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      held_ring <= alloc_ring;
    end

    assign ring[c] = held_ring;
  end

  // Registered, so it misses the grant of the cycle before. The scheduler
  // covers that cycle from its own grant flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_busy <= '0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        ring_busy[r] <= 1'b0;
        for (int c = 0; c < SEARCH_CONTEXTS; c++) begin
          if (active[c] && (ring[c] == RING_W'(r))) begin
            ring_busy[r] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
