// ring configuration broadcast after an accepted enable, both rings of the tenant
module mrp_ring_config
  import mrp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [TENANTS-1:0]            tenant_start,
  input  logic [RINGS*ROW_W-1:0]        ring_base,
  input  logic [RINGS*RING_ROWS_W-1:0]  ring_rows,

  // held out of the grant until both rings have been sent
  output logic [TENANTS-1:0]            config_hold,

  output logic                          cfg_valid,
  output logic [RING_W-1:0]             cfg_ring,
  output logic [ROW_W-1:0]              cfg_base,
  output logic [RING_ROWS_W-1:0]        cfg_rows
);

  logic [TENANTS-1:0]   pending;
  logic                 sending;
  logic                 second;
  logic [TENANT_W-1:0]  tenant;
  logic [TENANTS-1:0]   tenant_select;
  logic                 found;
  logic [TENANT_W-1:0]  next_tenant;
  logic [TENANTS-1:0]   next_select;
  logic [RING_W-1:0]    ring;

  always_comb begin
    found = 1'b0;
    next_tenant = '0;
    next_select = '0;
    for (int t = TENANTS - 1; t >= 0; t--) begin
      if (pending[t]) begin
        found = 1'b1;
        next_tenant = TENANT_W'(t);
        next_select = TENANTS'(1) << t;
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

  // The tenant is also kept one-hot, so the ring read is an AND-OR tree
  // rather than a 32-way multiplexer.
  always_ff @(posedge clk) begin
    if (!sending && found) begin
      tenant <= next_tenant;
      tenant_select <= next_select;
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

  always_comb begin
    base_read = '0;
    rows_read = '0;
    for (int r = 0; r < RINGS; r++) begin
      if (tenant_select[r/2] && (second == r[0])) begin
        base_read = base_read | ring_base[r*ROW_W +: ROW_W];
        rows_read = rows_read | ring_rows[r*RING_ROWS_W +: RING_ROWS_W];
      end
    end
  end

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

endmodule
