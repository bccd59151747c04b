// Result port: a rotating one-hot pick among finished places, a skid word and
// the port flops. When no place is finished and the skid word is free, a
// final verdict is released straight from the verdict cycle instead of
// through its place, which keeps the latency at 11 cycles.
module mrp_result_port
  import mrp_pkg::*;
#(
  parameter int PLACES = 32
)
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [PLACES-1:0]           place_done,
  output logic                        release_valid,
  output logic [PLACES-1:0]           release_select,
  input  logic [RSP_W-1:0]            release_word,

  // direct release of the verdict's result
  input  logic                        result_write,
  output logic                        direct_open,
  output logic                        direct_release,

  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic [RSP_W-1:0]            rsp_data
);

  // places above the last one taken go first
  logic [PLACES-1:0]   upper;
  logic [PLACES-1:0]   upper_done;
  logic [PLACES-1:0]   first_upper;
  logic [PLACES-1:0]   first_any;

  assign upper_done = place_done & upper;
  assign first_upper = upper_done & (~upper_done + 1'b1);
  assign first_any = place_done & (~place_done + 1'b1);
  assign release_select = (upper_done != '0) ? first_upper : first_any;

  // A place is released whenever the skid word is free, whatever rsp_ready
  // does, so rsp_ready reaches only the enables of the port and skid flops.
  logic                skid_valid;
  logic [RSP_W-1:0]    skid_data;
  logic                take;
  logic                go;

  assign release_valid = !skid_valid && (place_done != '0);
  assign take = !rsp_valid || rsp_ready;

  // Only the valid flops and the place bookkeeping wait for the verdict.
  // The word is chosen from flops, so the skid word loads whenever it is
  // empty and the port stalls.
  assign direct_open = !skid_valid && (place_done == '0);
  assign direct_release = direct_open && result_write;
  assign go = release_valid || direct_release;

  // stored inverted, because the kit's flops drive QN only
  logic [PLACES-1:0]   upper_n;

  logic                upper_clk;

  mrp_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (!rst_n || release_valid),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    if (!rst_n) begin
      upper_n <= '0;
    end else begin
      upper_n <= (release_select << 1) - 1'b1;
    end
  end

  assign upper = ~upper_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (take) begin
      rsp_valid <= skid_valid || go;
      skid_valid <= 1'b0;
    end else if (go) begin
      skid_valid <= 1'b1;
    end
  end

  // Both words are gated banks stored inverted, so rsp_data comes straight
  // from QN, the only output of the kit's flops, and no bit needs a hold
  // multiplexer.
  logic                port_clk;
  logic                skid_clk;
  logic [RSP_W-1:0]    port_data_n;
  logic [RSP_W-1:0]    skid_data_n;

  mrp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_n <= ~(skid_valid ? skid_data : release_word);
  end

  mrp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!take && !skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_n <= ~release_word;
  end

  assign rsp_data = ~port_data_n;
  assign skid_data = ~skid_data_n;

endmodule
