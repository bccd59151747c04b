// Scan shift through every chain of the slice or top netlist, in shift mode at 10 ns
`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam int FLUSH = LONGEST;
  localparam int MARKER = FLUSH;
  localparam int PATTERN = MARKER + LONGEST + 1;
  localparam int CYCLES = PATTERN + LONGEST + 64;

  // Both clocks run in phase. No chain crosses between them.
  logic clk = 1'b1;
  logic apb_clk = 1'b1;

  always #5 begin
    clk = ~clk;
    apb_clk = ~apb_clk;
  end

  // Shift mode. The enables are set at time 0 rather than declared
  // constant, so that the simulator keeps the logic behind every scan mux.
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  keta_mrp dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .req_valid   (1'b0),
    .req_data    ('0),
    .rsp_ready   (1'b0),
    .spill_ready (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  mrp_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .slice_id       ('0),
    .slot_valid     (1'b0),
    .slot_kind      ('0),
    .slot_context   ('0),
    .slot_ring      ('0),
    .slot_target    ('0),
    .slot_key       ('0),
    .slot_wild      ('0),
    .slot_seq       ('0),
    .slot_handle    ('0),
    .verdict_retire (1'b0),
    .verdict_slice  ('0),
    .verdict_ring   ('0),
    .verdict_index  ('0),
    .cfg_valid      (1'b0),
    .cfg_ring       ('0),
    .cfg_base       ('0),
    .cfg_rows       ('0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // Each chain gets its own pattern after the flush and the marker, so
  // that two chains swapped at the ports do not pass.
  function automatic logic pattern_bit(input int chain, input int cycle);
    int step;
    logic [31:0] hash;
    if (cycle < MARKER) return 1'b0;
    if (cycle == MARKER) return 1'b1;
    if (cycle < PATTERN) return 1'b0;
    step = cycle - PATTERN;
    if (step < 32) return 1'((step + chain) % 2);
    if (step < 48) return 1'(step - 32 == chain % 16);
    if (step < 64) return 1'(step - 48 != chain % 16);
    hash = 32'(step) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    return hash[17];
  endfunction

  int cycle_count = 0;
  int errors = 0;
  int port_checks = 0;
  int tap_checks = 0;

  // A broken chain fails on every cycle, so the run stops after 20 errors.
  task automatic report(input string text);
    errors++;
    $display("SCAN ERROR at cycle %0d: %s", cycle_count, text);
    if (errors == 20) begin
      $display("SCAN FAIL");
      $finish;
    end
  endtask

  // Checks after the given number of rising edges. A port carries the bit
  // that went in one chain length before, and during the marker's walk the
  // flop at each position holds it exactly when its position is reached.
  task automatic check(input int edges);
    logic expected;
    logic seen;
    int position;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= chain_length(chain)) begin
        expected = pattern_bit(chain, edges - chain_length(chain));
        seen = scan_out[chain] ^ chain_inverted(chain);
        port_checks++;
        if (seen !== expected)
          report($sformatf("scan_out[%0d] is %b, expected %b (bit %0d in)", chain, scan_out[chain],
            expected ^ chain_inverted(chain), edges - chain_length(chain)));
      end

      position = edges - MARKER;
      if (position >= 1 && position <= chain_length(chain)) begin
        seen = tap(chain, position);
        tap_checks++;
        if (seen !== 1'b1)
          report($sformatf("chain %0d position %0d holds %b, not the marker", chain, position, seen));
        if (position > 1 && tap(chain, position - 1) !== 1'b0)
          report($sformatf("chain %0d position %0d still holds the marker", chain, position - 1));
      end
    end
  endtask

  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
    $display("SCAN chains %0d, longest %0d, cycles %0d", CHAINS, LONGEST, CYCLES);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d inverted %0d", chain, chain_length(chain), chain_inverted(chain));

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      cycle_count = cycle;
      check(cycle);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
    end
    @(negedge clk);
    cycle_count = CYCLES;
    check(CYCLES);

    $display("SCAN port checks %0d, tap checks %0d, errors %0d", port_checks, tap_checks, errors);
    if (errors == 0 && port_checks > 0 && tap_checks > 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
