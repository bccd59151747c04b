// reset release flops: one flop for each unit that the core reset reaches
//
// Each unit of the top and each slice takes its synchronous reset from a flop
// of its own, loaded from the core reset synchronizer, so that no single net
// carries the reset across the column and along both strips in one cycle.
// Every flop is loaded from the same net, so all units enter and leave reset
// at the same edge, one clk edge after the synchronizer. The flops are kept
// apart in synthesis by the keep attribute on their process, without which
// Yosys merges them into one. They hold the reset asserted high, so the
// kit's QN-only flops drive each unit's rst_n without an inverter.
module mrp_reset_release #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_in_n,
  output logic [UNITS-1:0] rst_out_n
);

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic reset_q;

    (* keep *) always_ff @(posedge clk) begin
      reset_q <= !rst_in_n;
    end

    assign rst_out_n[u] = !reset_q;
  end

endmodule
