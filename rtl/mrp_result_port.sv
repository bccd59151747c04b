// result port: rotating one-hot pick among finished places into the output flops
module mrp_result_port
  import mrp_pkg::*;
#(
  parameter int PLACES = 32
)
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [PLACES-1:0]           place_done,
  output logic                        release_valid,
  output logic [PLACES-1:0]           release_select,
  input  logic [RSP_W-1:0]            release_word,

  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic [RSP_W-1:0]            rsp_data
);

  // places above the last one taken go first
  logic [PLACES-1:0]   upper;
  logic [PLACES-1:0]   upper_done;
  logic [PLACES-1:0]   first_upper;
  logic [PLACES-1:0]   first_any;
  logic                load;

  assign upper_done = place_done & upper;
  assign first_upper = upper_done & (~upper_done + 1'b1);
  assign first_any = place_done & (~place_done + 1'b1);
  assign release_select = (upper_done != '0) ? first_upper : first_any;

  // rsp_ready only steers the load of the output flops
  assign load = !rsp_valid || rsp_ready;
  assign release_valid = load && (place_done != '0);

  // The mask keeps every place above the one just taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      upper <= '1;
    end else if (load) begin
      rsp_valid <= place_done != '0;
      if (place_done != '0) begin
        upper <= ~((release_select << 1) - 1'b1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      rsp_data <= release_word;
    end
  end

endmodule
