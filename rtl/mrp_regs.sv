// Keta-MRP register block: APB slave on apb_clk, registers on clk.
// The APB side holds each access in flops and toggles a request, which a
// two-stage synchronizer brings to clk, where the access is performed and
// answered through holding flops and a toggled acknowledge. Each reset pin is
// also brought into the other domain, where it clears only the request and
// acknowledge flops, and an access meets the core in reset with apb_pslverr.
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
  input  logic                         scan_en,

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
  input  logic [TENANTS-1:0]           tenant_busy,
  output logic [TENANTS*14-1:0]        tenant_quota,
  output logic [TENANTS-1:0]           quota_loaded,
  output logic                         loaded_reached,
  output logic [TENANTS*8-1:0]         tenant_quantum,
  output logic [RINGS-1:0]             ring_empty,
  input  logic                         config_busy,
  output logic [2*ROW_W-1:0]           config_base,
  output logic [2*RING_ROWS_W-1:0]     config_rows,

  // spill clear, held until done
  output logic                         spill_clear_valid,
  output logic [TENANTS-1:0]           spill_clear_select,
  output logic [SEQ_W-1:0]             spill_clear_count,
  input  logic                         spill_clear_done,
  input  logic                         spill_clear_refused,

  // tenant status
  input  logic [TENANTS*14-1:0]        tenant_live,
  input  logic [TENANTS*SEQ_W-1:0]     tenant_spill_count,
  input  logic [TENANTS-1:0]           tenant_spill_cleared,
  input  logic [TENANTS-1:0]           tenant_spilling,
  input  logic [TENANTS-1:0]           spill_entered,
  input  logic [RINGS-1:0]             list_full_set,
  output logic [RINGS-1:0]             list_full
);

  logic        core_rst_on_apb_n;
  logic        apb_rst_on_core_n;
  logic        request;
  logic [11:0] address_hold;
  logic [23:0] write_data_hold;
  logic        write_hold;
  logic        acknowledge;
  logic [31:0] read_data_hold;
  logic        error_hold;
  logic        irq_level;

  // each reset in the other domain
  mrp_regs_reset_cross u_core_reset_on_apb (
    .clk           (apb_clk),
    .foreign_rst_n (rst_pin_n),
    .scan_mode     (scan_mode),
    .rst_out_n     (core_rst_on_apb_n)
  );

  mrp_regs_reset_cross u_apb_reset_on_core (
    .clk           (clk),
    .foreign_rst_n (apb_rst_pin_n),
    .scan_mode     (scan_mode),
    .rst_out_n     (apb_rst_on_core_n)
  );

  // APB side
  mrp_apb_slave u_apb (
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .apb_rst_pin_n     (apb_rst_pin_n),
    .core_rst_on_apb_n (core_rst_on_apb_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .request           (request),
    .address_hold      (address_hold),
    .write_data_hold   (write_data_hold),
    .write_hold        (write_hold),
    .acknowledge       (acknowledge),
    .read_data_hold    (read_data_hold),
    .error_hold        (error_hold),
    .irq_level         (irq_level)
  );

  // registers
  mrp_regs_core u_core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .apb_rst_on_core_n   (apb_rst_on_core_n),
    .scan_en             (scan_en),
    .request             (request),
    .address_hold        (address_hold),
    .write_data_hold     (write_data_hold),
    .write_hold          (write_hold),
    .acknowledge         (acknowledge),
    .read_data_hold      (read_data_hold),
    .error_hold          (error_hold),
    .irq_level           (irq_level),
    .tenant_enable       (tenant_enable),
    .tenant_start        (tenant_start),
    .tenant_busy         (tenant_busy),
    .tenant_quota        (tenant_quota),
    .quota_loaded        (quota_loaded),
    .loaded_reached      (loaded_reached),
    .tenant_quantum      (tenant_quantum),
    .ring_empty          (ring_empty),
    .config_busy         (config_busy),
    .config_base         (config_base),
    .config_rows         (config_rows),
    .spill_clear_valid   (spill_clear_valid),
    .spill_clear_select  (spill_clear_select),
    .spill_clear_count   (spill_clear_count),
    .spill_clear_done    (spill_clear_done),
    .spill_clear_refused (spill_clear_refused),
    .tenant_live         (tenant_live),
    .tenant_spill_count  (tenant_spill_count),
    .tenant_spill_cleared (tenant_spill_cleared),
    .tenant_spilling     (tenant_spilling),
    .spill_entered       (spill_entered),
    .list_full_set       (list_full_set),
    .list_full           (list_full)
  );

endmodule
