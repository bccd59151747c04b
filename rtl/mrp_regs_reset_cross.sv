// reset of the other clock domain: asserted at once, released after two edges of this clock
module mrp_regs_reset_cross (
  input  logic clk,
  input  logic foreign_rst_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  // The output falls at any time relative to this clock. It resets only the
  // request and acknowledge flops of the APB crossing.
  mrp_reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (foreign_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_out_n)
  );

endmodule
