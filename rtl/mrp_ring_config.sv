// ring configuration broadcast after an accepted enable, both rings of the tenant,
// read through the register block's pair select, which still names the tenant
module mrp_ring_config
  import mrp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [TENANTS-1:0]            tenant_start,
  input  logic [2*ROW_W-1:0]            pair_base,
  input  logic [2*RING_ROWS_W-1:0]      pair_rows,

  // held out of the grant until both rings have been sent, and held for
  // SETTLE_CYCLES more until the slices report the empty rings
  output logic [TENANTS-1:0]            config_hold,
  output logic [TENANTS-1:0]            config_settle,

  output logic                          cfg_valid,
  output logic [RING_W-1:0]             cfg_ring,
  output logic [ROW_W-1:0]              cfg_base,
  output logic [RING_ROWS_W-1:0]        cfg_rows
);

  logic [TENANTS-1:0]   pending;
  logic                 sending;
  logic                 second;
  logic [TENANT_W-1:0]  tenant;
  logic                 found;
  logic [TENANT_W-1:0]  next_tenant;
  logic [RING_W-1:0]    ring;

  always_comb begin
    found = 1'b0;
    next_tenant = '0;
    for (int t = TENANTS - 1; t >= 0; t--) begin
      if (pending[t]) begin
        found = 1'b1;
        next_tenant = TENANT_W'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      sending <= 1'b0;
      second <= 1'b0;
    end else begin
      if (!sending && found) begin
        sending <= 1'b1;
        second <= 1'b0;
      end else if (sending && !second) begin
        second <= 1'b1;
      end else if (sending) begin
        sending <= 1'b0;
      end
      for (int t = 0; t < TENANTS; t++) begin
        if (tenant_start[t]) begin
          pending[t] <= 1'b1;
        end else if (sending && second && (tenant == TENANT_W'(t))) begin
          pending[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!sending && found) begin
      tenant <= next_tenant;
    end
  end

  assign ring = {tenant, second};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= sending;
    end
  end

  logic [ROW_W-1:0]       base_read;
  logic [RING_ROWS_W-1:0] rows_read;

  assign base_read = second ? pair_base[ROW_W +: ROW_W] : pair_base[0 +: ROW_W];
  assign rows_read = second ? pair_rows[RING_ROWS_W +: RING_ROWS_W] : pair_rows[0 +: RING_ROWS_W];

  // stored inverted, so QN drives the slice pins without an inverter
  logic [RING_W-1:0]      cfg_ring_n;
  logic [ROW_W-1:0]       cfg_base_n;
  logic [RING_ROWS_W-1:0] cfg_rows_n;

  always_ff @(posedge clk) begin
    cfg_ring_n <= ~ring;
    cfg_base_n <= ~base_read;
    cfg_rows_n <= ~rows_read;
  end

  assign cfg_ring = ~cfg_ring_n;
  assign cfg_base = ~cfg_base_n;
  assign cfg_rows = ~cfg_rows_n;

  assign config_hold = tenant_start | pending;

  // settle window after the second ring
  // The slices' room reports still show the rings as they were before the
  // configuration for a few cycles, so an append granted at once would be
  // spilled as if its ring were full.
  localparam int SETTLE_CYCLES = 4;

  logic                settle_valid [SETTLE_CYCLES];
  logic [TENANT_W-1:0] settle_tenant [SETTLE_CYCLES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETTLE_CYCLES; s++) begin
        settle_valid[s] <= 1'b0;
      end
    end else begin
      settle_valid[0] <= sending && second;
      for (int s = 1; s < SETTLE_CYCLES; s++) begin
        settle_valid[s] <= settle_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    settle_tenant[0] <= tenant;
    for (int s = 1; s < SETTLE_CYCLES; s++) begin
      settle_tenant[s] <= settle_tenant[s-1];
    end
  end

  always_comb begin
    config_settle = '0;
    for (int s = 0; s < SETTLE_CYCLES; s++) begin
      for (int t = 0; t < TENANTS; t++) begin
        if (settle_valid[s] && (settle_tenant[s] == TENANT_W'(t))) begin
          config_settle[t] = 1'b1;
        end
      end
    end
  end

endmodule
