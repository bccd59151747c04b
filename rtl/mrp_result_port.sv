// result port: rotating pick among finished places into the output flops
module mrp_result_port
  import mrp_pkg::*;
#(
  parameter int PLACES = 32,
  parameter int PLACE_W = 5
)
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [PLACES-1:0]           place_done,
  input  logic [PLACES*RSP_W-1:0]     place_result,
  output logic                        release_valid,
  output logic [PLACE_W-1:0]          release_place,

  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic [RSP_W-1:0]            rsp_data
);

  logic [PLACE_W-1:0]  pointer;
  logic [PLACES-1:0]   upper;
  logic [PLACES-1:0]   upper_done;
  logic                pick_found;
  logic [PLACE_W-1:0]  pick;
  logic                load;

  // places at or above the pointer go first
  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      upper[p] = (PLACE_W'(p) >= pointer);
    end
  end

  assign upper_done = place_done & upper;

  always_comb begin
    pick_found = 1'b0;
    pick = '0;
    for (int p = PLACES - 1; p >= 0; p--) begin
      if (place_done[p]) begin
        pick_found = 1'b1;
        pick = PLACE_W'(p);
      end
    end
    for (int p = PLACES - 1; p >= 0; p--) begin
      if (upper_done[p]) begin
        pick = PLACE_W'(p);
      end
    end
  end

  // rsp_ready only steers the load of the output flops
  assign load = !rsp_valid || rsp_ready;
  assign release_valid = load && pick_found;
  assign release_place = pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      pointer <= '0;
    end else if (load) begin
      rsp_valid <= pick_found;
      if (pick_found) begin
        pointer <= pick + PLACE_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && pick_found) begin
      rsp_data <= place_result[pick*RSP_W +: RSP_W];
    end
  end

endmodule
