// Ring check for an enable: bounds and overlap of the new tenant's two rings.
// The one-hot pair_select, loaded with the addressed tenant at every decode
// and shared with the read path, picks one tenant's ring pair outside this
// module. The check takes the new tenant's own pair first, then loads one
// ring per cycle, both rings of each tenant in turn, and compares it in the
// next, 35 cycles in all. A ring of zero rows overlaps nothing, and the new
// tenant is never compared with itself because it is not enabled yet.
module mrp_regs_ring_check
  import mrp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              select_load,
  input  logic [TENANTS-1:0]                select_value,
  input  logic                              check_start,
  input  logic [TENANTS-1:0]                tenant_enable,
  output logic [TENANTS-1:0]                pair_select,
  input  logic [1:0][ROW_W-1:0]             pair_base,
  input  logic [1:0][RING_ROWS_W-1:0]       pair_rows,
  output logic                              check_done,
  output logic                              conflict
);

  localparam int END_W = RING_ROWS_W + 1;
  localparam logic [END_W-1:0] LAST_END = END_W'(ROWS);

  logic [1:0][ROW_W-1:0]       own_base;
  logic [1:0][RING_ROWS_W-1:0] own_rows;
  logic [1:0][END_W-1:0]       own_end;
  logic [1:0]                  own_used;
  logic [ROW_W-1:0]            other_base;
  logic [RING_ROWS_W-1:0]      other_rows;
  logic [END_W-1:0]            other_end;
  logic                        other_valid;
  logic                        other_list;
  logic [TENANTS:0]            scan;
  logic                        scanning;
  logic                        running;
  logic                        loading_own;
  logic                        own_fault;
  logic                        pair_fault;

  // scan state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      loading_own <= 1'b0;
      check_done <= 1'b0;
    end else begin
      check_done <= running & scan[TENANTS];
      loading_own <= check_start;
      if (check_start) begin
        running <= 1'b1;
      end else if (running && scan[TENANTS]) begin
        running <= 1'b0;
      end
    end
  end

  assign scanning = running & !loading_own;

  // Selected tenant: the addressed one, then each in turn, and the addressed
  // one again at the end, for the ring configuration that follows an
  // accepted enable.
  always_ff @(posedge clk) begin
    if (select_load) begin
      scan <= {1'b0, select_value};
    end else if (loading_own) begin
      scan <= (TENANTS + 1)'(1);
    end else if (scanning && scan[TENANTS]) begin
      scan <= {1'b0, select_value};
    end else if (scanning && other_list) begin
      scan <= scan << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (loading_own) begin
      other_list <= 1'b0;
    end else if (scanning) begin
      other_list <= !other_list;
    end
  end

  assign pair_select = scan[TENANTS-1:0];

  // own rings, in the cycle after the start
  logic                        own_clk;
  logic                        other_clk;

  mrp_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (loading_own),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_base <= pair_base;
    own_rows <= pair_rows;
  end

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      own_end[list] = END_W'(own_base[list]) + END_W'(own_rows[list]);
      own_used[list] = own_rows[list] != '0;
    end
  end

  // load one tenant, compare the one loaded before
  mrp_clock_gate u_other_gate (
    .clk         (clk),
    .enable      (scanning),
    .test_enable (scan_en),
    .gated_clk   (other_clk)
  );

  always_ff @(posedge other_clk) begin
    other_base <= pair_base[other_list];
    other_rows <= pair_rows[other_list];
  end

  always_ff @(posedge clk) begin
    if (check_start) begin
      other_valid <= 1'b0;
      conflict <= 1'b0;
    end else if (scanning) begin
      other_valid <= |(tenant_enable & scan[TENANTS-1:0]);
      conflict <= conflict | own_fault | (other_valid & pair_fault);
    end
  end

  // bounds and the tenant's own pair
  assign own_fault = (own_end[0] > LAST_END)
                   | (own_end[1] > LAST_END)
                   | (own_used[0] & own_used[1]
                      & (END_W'(own_base[0]) < own_end[1])
                      & (END_W'(own_base[1]) < own_end[0]));

  // against one ring of an enabled tenant
  assign other_end = END_W'(other_base) + END_W'(other_rows);

  always_comb begin
    pair_fault = 1'b0;
    for (int mine = 0; mine < 2; mine++) begin
      if (own_used[mine]
          && (other_rows != '0)
          && (END_W'(own_base[mine]) < other_end)
          && (END_W'(other_base) < own_end[mine])) begin
        pair_fault = 1'b1;
      end
    end
  end

endmodule
