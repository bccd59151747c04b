// Register block: APB slave on apb_clk, registers on clk, request/acknowledge crossing.
// PORT LIST IS FIXED; the body is written against doc/interface.rst.
module mrp_regs
  import mrp_pkg::*;
(
  // clocks and resets
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_pin_n,
  input  logic                         apb_clk,
  input  logic                         apb_rst_n,
  input  logic                         apb_rst_pin_n,
  input  logic                         scan_mode,

  // APB slave
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [11:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,
  output logic                         apb_irq,

  // tenant configuration
  output logic [TENANTS-1:0]           tenant_enable,
  output logic [TENANTS-1:0]           tenant_start,
  output logic [TENANTS*14-1:0]        tenant_quota,
  output logic [TENANTS*8-1:0]         tenant_quantum,
  output logic [RINGS*ROW_W-1:0]       ring_base,
  output logic [RINGS*RING_ROWS_W-1:0] ring_rows,

  // spill clear, held until done
  output logic                         spill_clear_valid,
  output logic [TENANT_W-1:0]          spill_clear_tenant,
  output logic [SEQ_W-1:0]             spill_clear_count,
  input  logic                         spill_clear_done,
  input  logic                         spill_clear_refused,

  // tenant status
  input  logic [TENANTS*14-1:0]        tenant_live,
  input  logic [TENANTS*SEQ_W-1:0]     tenant_spill_count,
  input  logic [TENANTS-1:0]           tenant_spilling,
  input  logic [TENANTS-1:0]           spill_entered,
  input  logic [RINGS-1:0]             list_full_set,
  output logic [RINGS-1:0]             list_full
);

endmodule
