// Four-state reset check of keta_mrp: no control output unknown after reset
`timescale 1ns/1ps

module four_state_tb;

  // Minimum length of each reset, section Resets of the specification
  localparam real RESET_NS = 20.0;
  localparam real ASSERT_NS = 5.1;
  localparam int CLEAN_CYCLES = 200;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.625 clk = ~clk;

  // apb_clk is asynchronous to clk, so its edges are offset from clk's.
  initial begin
    #3.3;
    forever #5 apb_clk = ~apb_clk;
  end

  // Both resets start released, so that every flop holds X until the
  // resets are asserted together.
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  logic req_ready;
  logic rsp_valid;
  logic [63:0] rsp_data;
  logic spill_valid;
  logic [127:0] spill_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [20:0] scan_out;

  keta_mrp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .req_valid   (1'b0),
    .req_ready   (req_ready),
    .req_data    ('0),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (1'b1),
    .rsp_data    (rsp_data),
    .spill_valid (spill_valid),
    .spill_ready (1'b1),
    .spill_data  (spill_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  int errors = 0;
  int checks = 0;

  task automatic expect_known(input string name, input logic [127:0] value, input string clock);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("FOUR-STATE ERROR at %0.3f ns (%s): %s is %0h", $realtime, clock, name, value);
    end
  endtask

  // Control outputs every cycle, and each data word while its valid is high
  task automatic check_outputs(input string clock);
    expect_known("req_ready", req_ready, clock);
    expect_known("rsp_valid", rsp_valid, clock);
    expect_known("spill_valid", spill_valid, clock);
    expect_known("apb_pready", apb_pready, clock);
    expect_known("apb_pslverr", apb_pslverr, clock);
    expect_known("apb_irq", apb_irq, clock);
    expect_known("scan_out", scan_out, clock);
    if (rsp_valid === 1'b1) expect_known("rsp_data", rsp_data, clock);
    if (spill_valid === 1'b1) expect_known("spill_data", spill_data, clock);
    if (apb_pready === 1'b1) expect_known("apb_prdata", apb_prdata, clock);
  endtask

  logic released = 1'b0;

  always @(negedge clk) if (released) check_outputs("clk");
  always @(negedge apb_clk) if (released) check_outputs("apb_clk");

  initial begin
    #ASSERT_NS;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #RESET_NS;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    released = 1'b1;
    $display("FOUR-STATE resets asserted at %0.3f ns for %0.1f ns, released at %0.3f ns", ASSERT_NS, RESET_NS, $realtime);

    repeat (CLEAN_CYCLES) @(posedge clk);
    @(negedge clk);

    // The core must also have left reset by now.
    if (req_ready !== 1'b1) begin
      errors++;
      $display("FOUR-STATE ERROR: req_ready is %b after %0d clean cycles", req_ready, CLEAN_CYCLES);
    end

    $display("FOUR-STATE checks %0d, errors %0d, end at %0.3f ns", checks, errors, $realtime);
    if (errors == 0 && checks > 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
