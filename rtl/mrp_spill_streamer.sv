// spill stream: four-word ring of gated banks, read through a registered one-hot pointer
module mrp_spill_streamer
  import mrp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [SPILL_W-1:0]   push_word,
  output logic                 space,

  output logic                 spill_valid,
  input  logic                 spill_ready,
  output logic [SPILL_W-1:0]   spill_data
);

  localparam int DEPTH = 4;
  localparam int COUNT_W = 3;

  logic [COUNT_W-1:0]  count;
  logic [DEPTH-1:0]    write_select;
  logic [DEPTH-1:0]    read_select;
  logic [SPILL_W-1:0]  word [DEPTH];
  logic                pop;

  assign pop = spill_valid && spill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      spill_valid <= 1'b0;
      space <= 1'b0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      spill_valid <= (count + COUNT_W'(push) - COUNT_W'(pop)) != '0;
      // A grant reaches the queue one cycle later, so two places are kept
      // free for the grant in flight and the next one. Pops are left out to
      // keep spill_ready off this path.
      space <= (count + COUNT_W'(push)) <= COUNT_W'(DEPTH - 2);
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // Words are stored inverted, so the read tree takes QN, the only output of
  // the kit's flops, without an inverter a bit. The spare bit 0 is always 0
  // and has no flop.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_word
    logic               word_clk;
    logic [SPILL_W-1:1] data_n;

    mrp_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (push && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data_n <= ~push_word[SPILL_W-1:1];
    end

    assign word[i] = {~data_n, 1'b0};
  end

  always_comb begin
    spill_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      spill_data = spill_data | (word[i] & {SPILL_W{read_select[i]}});
    end
  end

endmodule
