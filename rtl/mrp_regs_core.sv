// Register file on clk and the clk side of the APB crossing.
// A change of the synchronized request starts one access: the APB holding
// flops are copied, the address is decoded into one-hot selects in the next
// cycle, and the access is applied in the cycle after, leaving the read word
// and error in holding flops before the acknowledge follows the request.
// An enable waits for the ring check and a spill clear for the core's answer
// before it is acknowledged, so every refusal is visible when the access ends.
// A disable waits until the tenant's granted work has left the slices, so
// firmware may give its rows to another tenant once the write ends.
module mrp_regs_core
  import mrp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         apb_rst_on_core_n,
  input  logic                         scan_en,

  // crossing
  input  logic                         request,
  input  logic [11:0]                  address_hold,
  input  logic [23:0]                  write_data_hold,
  input  logic                         write_hold,
  output logic                         acknowledge,
  output logic [31:0]                  read_data_hold,
  output logic                         error_hold,
  output logic                         irq_level,

  // tenant configuration
  output logic [TENANTS-1:0]           tenant_enable,
  output logic [TENANTS-1:0]           tenant_start,
  input  logic [TENANTS-1:0]           tenant_busy,
  output logic [TENANTS*14-1:0]        tenant_quota,
  output logic [TENANTS-1:0]           quota_loaded,
  output logic                         loaded_reached,
  output logic [TENANTS*8-1:0]         tenant_quantum,
  output logic [RINGS-1:0]             ring_empty,

  // ring pair of the selected tenant, for the ring configuration
  input  logic                         config_busy,
  output logic [2*ROW_W-1:0]           config_base,
  output logic [2*RING_ROWS_W-1:0]     config_rows,

  // spill clear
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

  localparam int QUOTA_W = 14;
  localparam int QUANTUM_W = 8;
  localparam int IRQ_W = TENANTS + 1;
  localparam int REFUSED_W = 4;
  localparam logic [31:0] ID_VALUE = 32'h4D52_5001;
  localparam logic [QUOTA_W-1:0] QUOTA_RESET = 14'h2000;
  localparam logic [QUANTUM_W-1:0] QUANTUM_RESET = 8'd1;

  // global word addresses, bits 7:2
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h02;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h03;

  // tenant register offsets, bits 4:2
  localparam logic [2:0] OFFSET_CONTROL = 3'd0;
  localparam logic [2:0] OFFSET_QUOTA = 3'd1;
  localparam logic [2:0] OFFSET_QUANTUM = 3'd2;
  localparam logic [2:0] OFFSET_RING_POSTED = 3'd3;
  localparam logic [2:0] OFFSET_RING_UNEXPECTED = 3'd4;
  localparam logic [2:0] OFFSET_SPILL = 3'd5;
  localparam logic [2:0] OFFSET_SPILL_CLEAR = 3'd6;
  localparam logic [2:0] OFFSET_STATUS = 3'd7;

  // STATUS refusal bits, from bit 16
  localparam int REFUSED_ENABLE = 0;
  localparam int REFUSED_QUANTUM = 1;
  localparam int REFUSED_RING = 2;
  localparam int REFUSED_CLEAR = 3;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    CHECK,
    CLEAR,
    DRAIN
  } state_t;

  state_t                              state;
  logic                                crossing_rst_n;
  logic                                request_sync;
  logic                                request_seen;
  logic                                start;
  logic                                finish;

  logic [11:0]                         address;
  logic [23:0]                         write_data;
  logic                                write;

  logic                                aligned;
  logic                                global_page;
  logic                                tenant_page;
  logic [TENANT_W-1:0]                 tenant;
  logic                                hit_id;
  logic                                hit_irq_status;
  logic                                hit_irq_enable;
  logic                                hit_tenant;
  logic                                hit;
  logic [TENANTS-1:0]                  tenant_decoded;
  logic [TENANTS-1:0]                  tenant_select;
  logic [7:0]                          offset_select;
  logic                                ring_list;
  logic                                tenant_enabled;

  logic                                execute;
  logic                                write_tenant;
  logic                                write_control;
  logic                                write_quota;
  logic                                write_quantum;
  logic                                write_ring;
  logic                                write_status;
  logic                                write_irq_status;
  logic                                write_irq_enable;
  logic                                enable_request;
  logic                                disable_request;
  logic                                drain_done;
  logic                                clear_request;
  logic                                quantum_refused;
  logic                                ring_refused;
  logic                                check_done;
  logic                                check_conflict;
  logic                                enable_decided;
  logic                                enable_accepted;
  logic                                enable_refused;
  logic                                clear_answered;
  logic                                clear_refused;
  logic                                refused_any;
  logic [REFUSED_W-1:0]                refused_now;

  logic [TENANTS-1:0][QUOTA_W-1:0]     quota;
  logic [TENANTS-1:0][QUANTUM_W-1:0]   quantum;
  logic [RINGS-1:0][ROW_W-1:0]         base;
  logic [RINGS-1:0][RING_ROWS_W-1:0]   rows;
  logic [TENANTS-1:0]                  pair_select;
  logic [1:0][ROW_W-1:0]               pair_base;
  logic [1:0][RING_ROWS_W-1:0]         pair_rows;
  logic [TENANTS-1:0][REFUSED_W-1:0]   refused;
  logic [TENANTS-1:0][1:0]             full;
  logic [TENANTS-1:0][1:0]             full_set;
  logic [TENANTS-1:0][1:0]             full_write_clear;
  logic [TENANTS-1:0][1:0]             full_enable_clear;
  logic [IRQ_W-1:0]                    irq_status;
  logic [IRQ_W-1:0]                    irq_enable;
  logic [IRQ_W-1:0]                    irq_clear;

  logic [TENANTS-1:0][QUOTA_W-1:0]     live;
  logic [TENANTS-1:0][SEQ_W-1:0]       spill_count;
  logic                                enable_read;
  logic [QUOTA_W-1:0]                  quota_read;
  logic [QUANTUM_W-1:0]                quantum_read;
  logic [SEQ_W-1:0]                    spill_count_read;
  logic                                spilling_read;
  logic [QUOTA_W-1:0]                  live_read;
  logic [REFUSED_W-1:0]                refused_read;
  logic [1:0]                          full_read;
  logic [31:0]                         tenant_word;
  logic [31:0]                         read_word;

  // request synchronizer and handshake
  // The APB reset's synchronizer clears from the pin at any time against clk,
  // so the core takes that reset from one flop of its own. Every element
  // below then sees it change at the same edge, and an access either starts
  // whole or not at all.
  logic                                apb_rst_seen_n;

  always_ff @(posedge clk) begin
    apb_rst_seen_n <= apb_rst_on_core_n;
  end

  assign crossing_rst_n = rst_n & apb_rst_seen_n;

  mrp_sync u_request_sync (
    .clk      (clk),
    .rst_n    (crossing_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // No access starts while the APB reset holds the request flops cleared,
  // nor while a ring configuration is sent, because the configuration
  // reads the enabled tenant's rings through the pair select, which the next
  // decode would move.
  assign start = (state == IDLE) & (request_sync != request_seen) & apb_rst_seen_n & !config_busy;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start) begin
        request_seen <= request_sync;
      end
      if (finish) begin
        acknowledge <= request_seen;
      end
    end
  end

  // copy of the APB holding flops, a gated bank
  logic                                copy_clk;

  mrp_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    address <= address_hold;
    write_data <= write_data_hold;
    write <= write_hold;
  end

  // address decode, registered one-hot to keep the register selects shallow
  assign aligned = address[1:0] == 2'b00;
  assign global_page = address[11:8] == 4'h0;
  assign tenant_page = aligned & (address[11:10] == 2'b00) & (address[9] != address[8]);
  assign tenant = {address[9], address[7:5]};
  assign tenant_decoded = tenant_page ? TENANTS'(1) << tenant : '0;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      hit_id <= aligned & global_page & (address[7:2] == WORD_ID);
      hit_irq_status <= aligned & global_page & (address[7:2] == WORD_IRQ_STATUS);
      hit_irq_enable <= aligned & global_page & (address[7:2] == WORD_IRQ_ENABLE);
      hit_tenant <= tenant_page;
      tenant_select <= tenant_decoded;
      offset_select <= 8'(1) << address[4:2];
    end
  end

  assign hit = hit_id | hit_irq_status | hit_irq_enable | hit_tenant;
  assign ring_list = offset_select[OFFSET_RING_UNEXPECTED];
  assign tenant_enabled = |(tenant_select & tenant_enable);

  // write strobes
  assign execute = state == EXECUTE;
  assign write_tenant = execute & write & hit_tenant;
  assign write_control = write_tenant & offset_select[OFFSET_CONTROL];
  assign write_quota = write_tenant & offset_select[OFFSET_QUOTA];
  assign write_quantum = write_tenant & offset_select[OFFSET_QUANTUM];
  assign write_ring = write_tenant & (offset_select[OFFSET_RING_POSTED] | ring_list);
  assign write_status = write_tenant & offset_select[OFFSET_STATUS];
  assign clear_request = write_tenant & offset_select[OFFSET_SPILL_CLEAR];
  assign write_irq_status = execute & write & hit_irq_status;
  assign write_irq_enable = execute & write & hit_irq_enable;

  // requests and refusals
  assign enable_request = write_control & write_data[0] & !tenant_enabled;
  assign disable_request = write_control & !write_data[0];
  assign quantum_refused = write_quantum & (write_data[QUANTUM_W-1:0] == '0);
  assign ring_refused = write_ring & tenant_enabled;
  assign enable_decided = (state == CHECK) & check_done;
  assign enable_accepted = enable_decided & !check_conflict;
  assign enable_refused = enable_decided & check_conflict;
  assign clear_answered = (state == CLEAR) & spill_clear_done;
  assign clear_refused = clear_answered & spill_clear_refused;

  assign refused_now[REFUSED_ENABLE] = enable_refused;
  assign refused_now[REFUSED_QUANTUM] = quantum_refused;
  assign refused_now[REFUSED_RING] = ring_refused;
  assign refused_now[REFUSED_CLEAR] = clear_refused;
  assign refused_any = |refused_now;

  assign finish = (execute & !enable_request & !clear_request & !disable_request) | enable_decided | clear_answered |
                  drain_done;

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (enable_request) begin
            state <= CHECK;
          end else if (clear_request) begin
            state <= CLEAR;
          end else if (disable_request) begin
            state <= DRAIN;
          end else begin
            state <= IDLE;
          end
        end
        CHECK: begin
          if (check_done) begin
            state <= IDLE;
          end
        end
        CLEAR: begin
          if (spill_clear_done) begin
            state <= IDLE;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drain after a disable. The tenant's searches, reissues and move show as
  // busy until their contexts are released, and the count then covers the
  // last retire, append or move write on its way to the slices.
  localparam int DRAIN_CYCLES = 16;

  logic [4:0]                          drain_count;

  always_ff @(posedge clk) begin
    if ((state != DRAIN) || |(tenant_select & tenant_busy)) begin
      drain_count <= 5'(DRAIN_CYCLES);
    end else begin
      drain_count <= drain_count - 1'b1;
    end
  end

  assign drain_done = (state == DRAIN) && (drain_count == '0);

  // ring check for an enable
  mrp_regs_ring_check u_ring_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .select_load   (state == DECODE),
    .select_value  (tenant_decoded),
    .check_start   (enable_request),
    .tenant_enable (tenant_enable),
    .pair_select   (pair_select),
    .pair_base     (pair_base),
    .pair_rows     (pair_rows),
    .check_done    (check_done),
    .conflict      (check_conflict)
  );

  // ring pair of one tenant, for the check and for reads
  always_comb begin
    pair_base = '0;
    pair_rows = '0;
    for (int t = 0; t < TENANTS; t++) begin
      for (int list = 0; list < 2; list++) begin
        pair_base[list] |= base[2 * t + list] & {ROW_W{pair_select[t]}};
        pair_rows[list] |= rows[2 * t + list] & {RING_ROWS_W{pair_select[t]}};
      end
    end
  end

  // enable and start pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tenant_enable <= '0;
      tenant_start <= '0;
    end else begin
      tenant_start <= enable_accepted ? tenant_select : '0;
      if (disable_request) begin
        tenant_enable <= tenant_enable & ~tenant_select;
      end
      if (enable_accepted) begin
        tenant_enable <= tenant_enable | tenant_select;
      end
    end
  end

  // Quota, quantum and ring bounds are gated banks loaded from one shared
  // word, which carries the reset value while rst_n is low. They are stored
  // inverted, because the kit's flops drive QN only and every reader of
  // them is an AND-OR tree or a compare.
  logic [QUOTA_W-1:0]                  quota_word;
  logic [QUANTUM_W-1:0]                quantum_word;
  logic [ROW_W-1:0]                    base_word;
  logic [RING_ROWS_W-1:0]              rows_word;

  assign quota_word = rst_n ? write_data[QUOTA_W-1:0] : QUOTA_RESET;
  assign quantum_word = rst_n ? write_data[QUANTUM_W-1:0] : QUANTUM_RESET;
  assign base_word = rst_n ? write_data[ROW_W-1:0] : '0;
  assign rows_word = rst_n ? write_data[ROW_W +: RING_ROWS_W] : '0;

  // Marks the cycle in which a tenant's new quota is first seen, and compares
  // that tenant's live count with it then. The access copy still holds the
  // written quota in that cycle, and the tenant select still names the tenant.
  assign loaded_reached = (live_read >= write_data[QUOTA_W-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quota_loaded <= '0;
    end else begin
      quota_loaded <= tenant_select & {TENANTS{write_quota}};
    end
  end

  for (genvar t = 0; t < TENANTS; t++) begin : gen_tenant_bank
    logic                  quota_clk;
    logic                  quantum_clk;
    logic [QUOTA_W-1:0]    quota_n;
    logic [QUANTUM_W-1:0]  quantum_n;

    mrp_clock_gate u_quota_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_quota && tenant_select[t])),
      .test_enable (scan_en),
      .gated_clk   (quota_clk)
    );

    always_ff @(posedge quota_clk) begin
      quota_n <= ~quota_word;
    end

    mrp_clock_gate u_quantum_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_quantum && !quantum_refused && tenant_select[t])),
      .test_enable (scan_en),
      .gated_clk   (quantum_clk)
    );

    always_ff @(posedge quantum_clk) begin
      quantum_n <= ~quantum_word;
    end

    assign quota[t] = ~quota_n;
    assign quantum[t] = ~quantum_n;
  end

  for (genvar r = 0; r < RINGS; r++) begin : gen_ring_bank
    logic                   ring_clk;
    logic [ROW_W-1:0]       base_n;
    logic [RING_ROWS_W-1:0] rows_n;
    logic                   empty;

    mrp_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_ring && !ring_refused && tenant_select[r/2] && (ring_list == r[0]))),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    // A ring of zero rows is marked in its bank for the scheduler's error
    // check. A ring is written only while its tenant is disabled, when every
    // request of the tenant is answered error anyway.
    always_ff @(posedge ring_clk) begin
      base_n <= ~base_word;
      rows_n <= ~rows_word;
      empty <= (rows_word == '0);
    end

    assign ring_empty[r] = empty;

    assign base[r] = ~base_n;
    assign rows[r] = ~rows_n;
  end

  assign tenant_quota = quota;
  assign tenant_quantum = quantum;
  assign config_base = pair_base;
  assign config_rows = pair_rows;

  // STATUS refusal bits. Only the addressed tenant's bits change, so each
  // tenant's are a gated bank loaded from one word formed from the read of
  // the addressed tenant's bits.
  logic [REFUSED_W-1:0]                refused_word;

  always_comb begin
    if (!rst_n) begin
      refused_word = '0;
    end else if (write_status) begin
      refused_word = refused_read & ~write_data[16 +: REFUSED_W];
    end else begin
      refused_word = refused_read | refused_now;
    end
  end

  for (genvar t = 0; t < TENANTS; t++) begin : gen_refused
    logic                  refused_clk;
    logic [REFUSED_W-1:0]  refused_n;

    mrp_clock_gate u_refused_gate (
      .clk         (clk),
      .enable      (!rst_n || (tenant_select[t] && (write_status || refused_any))),
      .test_enable (scan_en),
      .gated_clk   (refused_clk)
    );

    always_ff @(posedge refused_clk) begin
      refused_n <= ~refused_word;
    end

    assign refused[t] = ~refused_n;
  end

  // List-full flags: a flag from a search wins over a write of 1 in the same
  // cycle, and an accepted enable clears both lists regardless.
  always_comb begin
    full_set = list_full_set;
    for (int t = 0; t < TENANTS; t++) begin
      full_write_clear[t] = write_data[21:20] & {2{write_status & tenant_select[t]}};
      full_enable_clear[t] = {2{enable_accepted & tenant_select[t]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= ((full & ~full_write_clear) | full_set) & ~full_enable_clear;
    end
  end

  assign list_full = full;

  // interrupts: events win over a write of 1 in the same cycle
  assign irq_clear = write_irq_status ? write_data[IRQ_W-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {refused_any, spill_entered};
      if (write_irq_enable) begin
        irq_enable <= write_data[IRQ_W-1:0];
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // spill clear, held until the core answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_clear_valid <= 1'b0;
    end else if (clear_request) begin
      spill_clear_valid <= 1'b1;
    end else if (clear_answered) begin
      spill_clear_valid <= 1'b0;
    end
  end

  assign spill_clear_select = tenant_select;
  assign spill_clear_count = write_data;

  // read data
  assign live = tenant_live;
  assign spill_count = tenant_spill_count;

  always_comb begin
    enable_read = |(tenant_enable & tenant_select);
    spilling_read = |(tenant_spilling & tenant_select);
    quota_read = '0;
    quantum_read = '0;
    spill_count_read = '0;
    live_read = '0;
    refused_read = '0;
    full_read = '0;
    for (int t = 0; t < TENANTS; t++) begin
      quota_read |= quota[t] & {QUOTA_W{tenant_select[t]}};
      quantum_read |= quantum[t] & {QUANTUM_W{tenant_select[t]}};
      spill_count_read |= spill_count[t] & {SEQ_W{tenant_select[t] && !tenant_spill_cleared[t]}};
      live_read |= live[t] & {QUOTA_W{tenant_select[t]}};
      refused_read |= refused[t] & {REFUSED_W{tenant_select[t]}};
      full_read |= full[t] & {2{tenant_select[t]}};
    end
  end

  // Tenant register word, SPILL_CLEAR reads 0. The offset and the hits are
  // one-hot, so the fields are ORed rather than chained by priority.
  always_comb begin
    tenant_word = '0;
    tenant_word[0] = enable_read & offset_select[OFFSET_CONTROL];
    tenant_word[QUOTA_W-1:0] |= quota_read & {QUOTA_W{offset_select[OFFSET_QUOTA]}};
    tenant_word[QUANTUM_W-1:0] |= quantum_read & {QUANTUM_W{offset_select[OFFSET_QUANTUM]}};
    tenant_word[ROW_W-1:0] |= pair_base[ring_list] & {ROW_W{offset_select[OFFSET_RING_POSTED] | ring_list}};
    tenant_word[ROW_W +: RING_ROWS_W] |= pair_rows[ring_list] & {RING_ROWS_W{offset_select[OFFSET_RING_POSTED] | ring_list}};
    tenant_word[SEQ_W-1:0] |= spill_count_read & {SEQ_W{offset_select[OFFSET_SPILL]}};
    tenant_word[31] = spilling_read & offset_select[OFFSET_SPILL];
    tenant_word[QUOTA_W-1:0] |= live_read & {QUOTA_W{offset_select[OFFSET_STATUS]}};
    tenant_word[16 +: REFUSED_W] |= refused_read & {REFUSED_W{offset_select[OFFSET_STATUS]}};
    tenant_word[21:20] |= full_read & {2{offset_select[OFFSET_STATUS]}};
  end

  always_comb begin
    read_word = (ID_VALUE & {32{hit_id}}) | (tenant_word & {32{hit_tenant}});
    read_word[IRQ_W-1:0] |= (irq_status & {IRQ_W{hit_irq_status}}) | (irq_enable & {IRQ_W{hit_irq_enable}});
  end

  // answer for the APB side
  // Bits 27, 26 and 24 are set only by the ID word, always with bit 30, so
  // they are read from bit 30's flop. Flops of their own would be twins that
  // synthesis merges.
  logic [31:0] read_data_flop;

  always_ff @(posedge clk) begin
    if (execute) begin
      read_data_flop <= (hit && !write) ? read_word : '0;
      error_hold <= !hit;
    end
  end

  assign read_data_hold = {read_data_flop[31:28], read_data_flop[30], read_data_flop[30], read_data_flop[25], read_data_flop[30], read_data_flop[23:0]};

endmodule
