// request port flops and the registered ready
module mrp_request_port
  import mrp_pkg::*;
#(
  parameter int PLACES = 32,
  parameter int PLACE_W = 5
)
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 req_valid,
  input  logic [REQ_W-1:0]     req_data,
  output logic                 ready,

  input  logic [PLACE_W:0]     places_used,

  output logic                 port_valid,
  output logic [REQ_W-1:0]     port_data
);

  logic [PLACE_W+1:0] places_claimed;

  // Ready is registered, so it must leave room for the request in the port
  // flop and for one more accepted in the cycle that this ready is shown.
  // Waiting requests have no limit of their own here. The request buffer's
  // busy rule keeps requests held on their own tenant from the last places.
  assign places_claimed = {1'b0, places_used} + (PLACE_W+2)'(port_valid) + (PLACE_W+2)'(ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      ready <= places_claimed < (PLACE_W+2)'(PLACES);
      port_valid <= req_valid && ready;
    end
  end

  // request word straight into flops
  always_ff @(posedge clk) begin
    port_data <= req_data;
  end

endmodule
