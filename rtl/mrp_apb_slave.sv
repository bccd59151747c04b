// APB slave on apb_clk: the APB side of the register crossing.
// An access starts at the first edge with apb_psel high, captures address,
// data and direction in holding flops and toggles the request. The access
// ends when the synchronized acknowledge equals the request, with the read
// word and error taken from the clk side's holding flops, or at once with
// apb_pslverr while the core reset is seen on this clock.
module mrp_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_rst_pin_n,
  input  logic        core_rst_on_apb_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // bits 31:24 of every register are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic        request,
  output logic [11:0] address_hold,
  output logic [23:0] write_data_hold,
  output logic        write_hold,
  input  logic        acknowledge,
  input  logic [31:0] read_data_hold,
  input  logic        error_hold,
  input  logic        irq_level
);

  logic        crossing_rst_n;
  logic        acknowledge_sync;
  logic        busy;
  logic        done;
  logic        error;
  logic        start;
  logic        answered;
  logic        finish;
  logic [31:0] read_data;
  logic        read_error;

  // crossing flops also clear in core reset
  assign crossing_rst_n = apb_rst_n & core_rst_on_apb_n;

  mrp_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (crossing_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  mrp_sync u_irq_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (irq_level),
    .data_out (apb_irq)
  );

  // access control
  assign start = apb_psel & !busy;
  assign answered = busy & !done & !error & (acknowledge_sync == request);
  assign finish = (done | error) & apb_psel & apb_penable;

  // The core reset reaches this clock without synchronization on its
  // assertion, so done and error can disagree at that one edge. The error
  // then wins at the outputs, and done is gated by the reset so that the
  // cleared request and acknowledge flops never pass for an answer.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else if (finish) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end
      if (answered && core_rst_on_apb_n) begin
        done <= 1'b1;
      end
      if ((start || (busy && !done)) && !core_rst_on_apb_n) begin
        error <= 1'b1;
      end
    end
  end

  // request toggle
  always_ff @(posedge apb_clk) begin
    if (!crossing_rst_n) begin
      request <= 1'b0;
    end else if (start && core_rst_on_apb_n) begin
      request <= !request;
    end
  end

  // holding flops, read on clk once the request is seen there
  always_ff @(posedge apb_clk) begin
    if (start) begin
      address_hold <= apb_paddr;
      write_data_hold <= apb_pwdata[23:0];
      write_hold <= apb_pwrite;
    end
  end

  // answer from the clk side, stable since the acknowledge toggled
  always_ff @(posedge apb_clk) begin
    if (answered) begin
      read_data <= read_data_hold;
      read_error <= error_hold;
    end
  end

  // APB outputs
  assign apb_pready = (done | error) & apb_rst_pin_n;
  assign apb_pslverr = error | (done & read_error);
  // bits 27, 26 and 24 follow bit 30, as in the register block's answer
  assign apb_prdata = (done && !error) ? {read_data[31:28], read_data[30], read_data[30], read_data[25], read_data[30], read_data[23:0]} : '0;

endmodule
