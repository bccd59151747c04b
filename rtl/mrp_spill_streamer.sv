// spill stream: short in-order queue whose head is the output register
module mrp_spill_streamer
  import mrp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 push,
  input  logic [SPILL_W-1:0]   push_word,
  output logic                 space,

  output logic                 spill_valid,
  input  logic                 spill_ready,
  output logic [SPILL_W-1:0]   spill_data
);

  localparam int DEPTH = 4;
  localparam int COUNT_W = 3;

  logic [DEPTH-1:0]    valid;
  logic [SPILL_W-1:0]  word [DEPTH];
  logic [COUNT_W-1:0]  count;
  logic [COUNT_W-1:0]  count_after_pop;
  logic                pop;

  assign pop = valid[0] && spill_ready;

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_W'(valid[i]);
    end
  end

  assign count_after_pop = count - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      space <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        valid[i] <= (COUNT_W'(i) < count_after_pop + COUNT_W'(push));
      end
      // A grant reaches the queue one cycle later, so two places are kept
      // free for the grant in flight and the next one. Pops are left out to
      // keep spill_ready off this path.
      space <= (count + COUNT_W'(push)) <= COUNT_W'(DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (count_after_pop == COUNT_W'(i))) begin
        word[i] <= push_word;
      end else if (pop && (i < DEPTH - 1)) begin
        word[i] <= word[(i + 1) % DEPTH];
      end
    end
  end

  assign spill_valid = valid[0];
  assign spill_data = word[0];

endmodule
