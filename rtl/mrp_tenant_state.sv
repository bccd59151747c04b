// Per-tenant live count, append counts, spill state and spill count. The live
// count, spill state and each list's next target slice change at the grant,
// so the spill decision for a tenant's next append includes every earlier
// grant. The full append and spill counts only number the entries and are
// counted in stage 3, one list per cycle. A spill clear holds its tenant out
// of the grant for two cycles and is applied in the second. A refused clear
// keeps the tenant's waiting requests from the grant until its next clear is
// applied, so its spill count stays still while firmware catches up.
module mrp_tenant_state
  import mrp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // configuration
  input  logic [TENANTS-1:0]            tenant_enable,
  input  logic [TENANTS-1:0]            tenant_start,
  input  logic [TENANTS*14-1:0]         tenant_quota,
  input  logic [TENANTS-1:0]            quota_loaded,
  input  logic                          loaded_reached,
  input  logic [RINGS-1:0]              list_full,

  // room reports of every slice
  input  logic [SLICES*RINGS-1:0]       room_full,

  // spill decision for each tenant's waiting head
  output logic [RINGS-1:0]              would_spill,

  // grant, stage 2, by tenant
  input  logic [TENANTS-1:0]            grant_append,
  input  logic [TENANTS-1:0]            grant_spill,
  input  logic [TENANTS-1:0]            grant_list,

  // retire, stage 11
  input  logic                          retire_valid,
  input  logic [TENANT_W-1:0]           retire_tenant,

  // stage 3 record, read and counted
  input  logic                          record_append,
  input  logic                          record_spill,
  input  logic [TENANTS-1:0]            read_tenant_select,
  input  logic [RINGS-1:0]              read_ring_select,
  output logic [SEQ_W-1:0]              read_count,
  output logic [SEQ_W-1:0]              read_spill_count,
  output logic                          read_spilling,

  // spill clear
  input  logic                          spill_clear_valid,
  input  logic [TENANTS-1:0]            spill_clear_select,
  input  logic [SEQ_W-1:0]              spill_clear_count,
  output logic                          spill_clear_done,
  output logic                          spill_clear_refused,
  output logic [TENANTS-1:0]            clear_hold,
  output logic [TENANTS-1:0]            refused_hold,

  // status
  output logic [TENANTS*14-1:0]         tenant_live,
  output logic [TENANTS*SEQ_W-1:0]      tenant_spill_count,
  output logic [TENANTS-1:0]            tenant_spill_cleared,
  output logic [TENANTS-1:0]            tenant_spilling,
  output logic [TENANTS-1:0]            spill_entered
);

  localparam int LIVE_W = 14;

  logic [LIVE_W-1:0]   live [TENANTS];
  logic [LIVE_W-1:0]   live_n [TENANTS];
  logic [TENANTS-1:0]  at_quota;
  logic [TENANTS-1:0]  spilling;
  logic [TENANTS-1:0]  spill_cleared;
  logic [SEQ_W-1:0]    spill_count [TENANTS];
  logic [SEQ_W-1:0]    append_count [RINGS];
  logic [SLICES-1:0]   target [RINGS];
  logic [SLICES-1:0]   target_n [RINGS];
  logic [RINGS-1:0]    room_by_slice [SLICES];
  logic [RINGS-1:0]    next_full;

  // spill clear sequence
  localparam logic [1:0] CLEAR_IDLE = 2'd0;
  localparam logic [1:0] CLEAR_WAIT = 2'd1;
  localparam logic [1:0] CLEAR_APPLY = 2'd2;
  localparam logic [1:0] CLEAR_DRAIN = 2'd3;

  logic [1:0]          clear_state;
  logic                clear_match;

  // The clear's tenant comes one-hot from the register block, so its count
  // is read through an AND-OR tree.
  logic [SEQ_W-1:0]    clear_count_read;

  always_comb begin
    clear_count_read = '0;
    for (int t = 0; t < TENANTS; t++) begin
      clear_count_read = clear_count_read | (spill_count[t] & {SEQ_W{spill_clear_select[t] && !spill_cleared[t]}});
    end
  end

  assign clear_match = (spill_clear_count == clear_count_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_state <= CLEAR_IDLE;
      clear_hold <= '0;
      spill_clear_done <= 1'b0;
      spill_clear_refused <= 1'b0;
    end else begin
      spill_clear_done <= 1'b0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (spill_clear_valid) begin
            clear_state <= CLEAR_WAIT;
            clear_hold <= spill_clear_select;
          end
        end
        // a spill granted just before the hold is counted in this cycle
        CLEAR_WAIT: begin
          clear_state <= CLEAR_APPLY;
        end
        CLEAR_APPLY: begin
          clear_state <= CLEAR_DRAIN;
          clear_hold <= '0;
          spill_clear_done <= 1'b1;
          spill_clear_refused <= !clear_match;
        end
        default: begin
          if (!spill_clear_valid && !spill_clear_done) begin
            clear_state <= CLEAR_IDLE;
          end
        end
      endcase
    end
  end

  // Hold after a refused clear. It ends at the tenant's next applied clear
  // that matches, or when the tenant is disabled, whose waiting requests
  // must still reach the grant to be answered error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_hold <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        if ((clear_state == CLEAR_APPLY) && spill_clear_select[t]) begin
          refused_hold[t] <= tenant_enable[t] && !clear_match;
        end else if (!tenant_enable[t]) begin
          refused_hold[t] <= 1'b0;
        end
      end
    end
  end

  // live entries and quota
  logic [TENANTS-1:0]  live_up;
  logic [TENANTS-1:0]  live_down;

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      live_up[t] = grant_append[t];
      live_down[t] = retire_valid && (retire_tenant == TENANT_W'(t)) && (live[t] != '0);
    end
  end

  // At-quota flag of each count. It is kept up to date by equalities alone:
  // live + 1 reaches the quota when live does or is one below it, and live - 1
  // when live does and is not equal to it. A new quota is compared once, in
  // the cycle after its write, by the register block (loaded_reached). Both
  // equalities are formed from flops, so the grant and the retire only pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_quota <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        logic [LIVE_W-1:0] quota;
        logic              reached;
        logic              equal;
        logic              below;

        quota = tenant_quota[t*LIVE_W +: LIVE_W];
        reached = quota_loaded[t] ? loaded_reached : at_quota[t];
        equal = (live[t] == quota);
        below = (live[t] + LIVE_W'(1) == quota);
        // The retire comes last from the verdict, so it picks between the
        // two outcomes of the grant.
        if (tenant_start[t]) begin
          at_quota[t] <= (quota == '0);
        end else if (live_down[t]) begin
          at_quota[t] <= live_up[t] ? reached : (reached && !equal);
        end else begin
          at_quota[t] <= live_up[t] ? (reached || below) : reached;
        end
      end
    end
  end

  // Each count is a gated bank, loaded only when it starts or moves.
  for (genvar t = 0; t < TENANTS; t++) begin : gen_live
    logic              live_clk;
    logic [LIVE_W-1:0] count_n;

    mrp_clock_gate u_live_gate (
      .clk         (clk),
      .enable      (!rst_n || tenant_start[t] || (live_up[t] != live_down[t])),
      .test_enable (scan_en),
      .gated_clk   (live_clk)
    );

    always_ff @(posedge live_clk) begin
      if (!rst_n || tenant_start[t]) begin
        count_n <= '1;
      end else if (live_up[t]) begin
        count_n <= ~(live[t] + LIVE_W'(1));
      end else begin
        count_n <= ~(live[t] - LIVE_W'(1));
      end
    end

    assign live_n[t] = count_n;
  end

  // spill state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spilling <= '0;
      spill_entered <= '0;
    end else begin
      spill_entered <= '0;
      for (int t = 0; t < TENANTS; t++) begin
        if (tenant_start[t]) begin
          spilling[t] <= 1'b0;
        end else if (grant_spill[t]) begin
          spilling[t] <= 1'b1;
          spill_entered[t] <= !spilling[t];
        end else if ((clear_state == CLEAR_APPLY) && spill_clear_select[t] && clear_match) begin
          spilling[t] <= 1'b0;
        end
      end
    end
  end

  // Spill counts, stage 3. Every count is its own gated bank written from
  // one shared incrementer. Like the append counts, a start or reset only
  // marks the count as cleared, and every read returns zero until the next
  // spill writes it.
  logic [SEQ_W-1:0]    spill_count_read;

  always_comb begin
    spill_count_read = '0;
    for (int t = 0; t < TENANTS; t++) begin
      spill_count_read = spill_count_read | (spill_count[t] & {SEQ_W{read_tenant_select[t] && !spill_cleared[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_cleared <= '1;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        if (tenant_start[t]) begin
          spill_cleared[t] <= 1'b1;
        end else if (record_spill && read_tenant_select[t]) begin
          spill_cleared[t] <= 1'b0;
        end
      end
    end
  end

  // Both count banks are stored inverted, because the kit's flops drive QN
  // only and each bank is read through an AND-OR tree.
  for (genvar t = 0; t < TENANTS; t++) begin : gen_spill_count
    logic             count_clk;
    logic [SEQ_W-1:0] count_n;

    mrp_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (record_spill && read_tenant_select[t]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count_n <= ~(spill_count_read + SEQ_W'(1));
    end

    assign spill_count[t] = ~count_n;
  end

  // Append counts, stage 3. A start only marks the list's count as cleared,
  // and the read returns zero until the next append writes it.
  logic [RINGS-1:0]    count_cleared;
  logic [SEQ_W-1:0]    append_count_read;

  always_comb begin
    append_count_read = '0;
    for (int r = 0; r < RINGS; r++) begin
      append_count_read = append_count_read | (append_count[r] & {SEQ_W{read_ring_select[r] && !count_cleared[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_cleared <= '1;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        if (tenant_start[r/2]) begin
          count_cleared[r] <= 1'b1;
        end else if (record_append && read_ring_select[r]) begin
          count_cleared[r] <= 1'b0;
        end
      end
    end
  end

  for (genvar r = 0; r < RINGS; r++) begin : gen_append_count
    logic             count_clk;
    logic [SEQ_W-1:0] count_n;

    mrp_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (record_append && read_ring_select[r]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count_n <= ~(append_count_read + SEQ_W'(1));
    end

    assign append_count[r] = ~count_n;
  end

  // Next target slice of each list, at the grant, kept one-hot so that the
  // room bits of the target and the slice after it are AND-OR reads. The
  // target and the live counts are stored inverted, because the kit's flops
  // drive QN only. Each target is a gated bank, loaded when it starts or
  // when its list is granted an append.
  for (genvar r = 0; r < RINGS; r++) begin : gen_target
    logic              target_clk;
    logic [SLICES-1:0] slice_n;

    mrp_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (!rst_n || tenant_start[r/2] || (grant_append[r/2] && (grant_list[r/2] == r[0]))),
      .test_enable (scan_en),
      .gated_clk   (target_clk)
    );

    always_ff @(posedge target_clk) begin
      if (!rst_n || tenant_start[r/2]) begin
        slice_n <= ~SLICES'(1);
      end else begin
        slice_n <= {slice_n[SLICES-2:0], slice_n[SLICES-1]};
      end
    end

    assign target_n[r] = slice_n;
  end

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      target[r] = ~target_n[r];
    end
    for (int t = 0; t < TENANTS; t++) begin
      live[t] = ~live_n[t];
    end
  end

  // Each list's room bit at its next target slice is taken straight from the
  // slices' report flops. An append's own room report is seen here six cycles
  // after its grant, and the list's next append to that slice is granted at
  // least eight appends later.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      room_by_slice[s] = room_full[s*RINGS +: RINGS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= '0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        logic here;
        logic after;

        here = 1'b0;
        after = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          here = here | (target[r][s] & room_by_slice[s][r]);
          after = after | (target[r][(s + SLICES - 1) % SLICES] & room_by_slice[s][r]);
        end
        next_full[r] <= !tenant_start[r/2] && ((grant_append[r/2] && (grant_list[r/2] == r[0])) ? after : here);
      end
    end
  end

  // spill decision of an append to each list
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      would_spill[r] = spilling[r/2] || at_quota[r/2] || list_full[r] || next_full[r];
    end
  end

  // stage 3 read
  assign read_count = append_count_read;
  assign read_spill_count = spill_count_read;
  assign read_spilling = |(spilling & read_tenant_select);

  // status
  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      tenant_live[t*LIVE_W +: LIVE_W] = live[t];
      tenant_spill_count[t*SEQ_W +: SEQ_W] = spill_count[t];
    end
  end

  // Spill state is set at the grant and its spill counted a cycle later, so
  // the registers see a state just entered only once its count is written.
  // A SPILL read then takes state and count from the same moment.
  assign tenant_spilling = spilling & ~spill_entered;
  assign tenant_spill_cleared = spill_cleared;

endmodule
