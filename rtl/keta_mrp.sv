// Keta-MRP top: request and result ports, tenant state, scheduler, merge, spill, registers.
// PORT LIST IS FIXED; the body is written against doc/interface.rst.
module keta_mrp
  import mrp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,

  // transport request
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [REQ_W-1:0]     req_data,

  // transport result
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [RSP_W-1:0]     rsp_data,

  // spill to host memory
  output logic                 spill_valid,
  input  logic                 spill_ready,
  output logic [SPILL_W-1:0]   spill_data,

  // register interface
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 apb_irq,

  // scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [20:0]          scan_in,
  output logic [20:0]          scan_out
);

endmodule
