// Ring table of one slice: bounds, head, tail and counts of the 32 rings, and the head walker
//
// Each ring keeps its head and tail as absolute row and SRAM, its span (positions
// from head to tail) and its gap (retired positions inside the span). Appends and
// moves change a ring at the end of slot cycle 5, retires one cycle after their
// valid bit is cleared, and room_full and room_move are registered from the table
// every cycle. The head walker serves rings marked by a retire or a move, round
// robin, one ring per cycle, in three stages: pick the ring, read the four valid
// bits of its head row, and pass the retired positions from the head to the end
// of that row.
module mrp_slice_rings
  import mrp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // ring bounds
  input  logic                      cfg_valid,
  input  logic [RING_W-1:0]         cfg_ring,
  input  logic [ROW_W-1:0]          cfg_base,
  input  logic [RING_ROWS_W-1:0]    cfg_rows,

  // slot ring as a one-hot vector, read in cycle 5
  input  logic [RINGS-1:0]          slot_ring,
  output logic [ROW_W-1:0]          slot_base,
  output logic [ROW_W-1:0]          slot_last,
  output logic [POSITION_W-1:0]     slot_head,
  output logic                      slot_head_last,
  output logic [POSITION_W-1:0]     slot_tail,
  output logic                      slot_tail_last,
  output logic [POSITION_W:0]       slot_span,

  // slot updates at the end of cycle 5
  input  logic                      append,
  input  logic                      move_write,

  // retire, one cycle after its valid bit
  input  logic                      retire,
  input  logic [RING_W-1:0]         retire_ring,

  // valid bits of the walked row
  output logic [ROW_W-1:0]          walk_row,
  input  logic [BANKS-1:0]          walk_valid,

  output logic [RINGS-1:0]          room_full,
  output logic [RINGS-1:0]          room_move
);

  localparam int COUNT_W = POSITION_W + 1;

  // next row of a ring, wrapping after its last row
  function automatic logic [ROW_W-1:0] next_row(
    logic [ROW_W-1:0] row,
    logic [ROW_W-1:0] base,
    logic             at_last
  );
    return at_last ? base : row + 1'b1;
  endfunction

  // next position of a ring
  function automatic logic [POSITION_W-1:0] next_position(
    logic [POSITION_W-1:0] position,
    logic [ROW_W-1:0]      base,
    logic                  at_last
  );
    logic [ROW_W-1:0]  row;
    logic [BANK_W-1:0] bank;
    row = position[POSITION_W-1:BANK_W];
    bank = position[BANK_W-1:0];
    if (bank == BANK_W'(BANKS - 1)) begin
      return {next_row(row, base, at_last), BANK_W'(0)};
    end
    return {row, bank + 1'b1};
  endfunction

  // One bit of every ring, selected by ring number. The two-level AND-OR over
  // predecoded halves of the number maps to far fewer cells than a 32-way
  // multiplexer tree in this library.
  localparam int HIGH_W = 2;
  localparam int LOW_W = RING_W - HIGH_W;

  function automatic logic read_column(logic [RINGS-1:0] column, logic [RING_W-1:0] ring);
    logic [(1 << HIGH_W)-1:0] high;
    logic [(1 << LOW_W)-1:0]  low;
    logic [(1 << HIGH_W)-1:0] group;
    for (int h = 0; h < (1 << HIGH_W); h++) begin
      high[h] = ring[RING_W-1 -: HIGH_W] == HIGH_W'(h);
    end
    for (int l = 0; l < (1 << LOW_W); l++) begin
      low[l] = ring[LOW_W-1:0] == LOW_W'(l);
    end
    for (int h = 0; h < (1 << HIGH_W); h++) begin
      group[h] = |(column[h * (1 << LOW_W) +: (1 << LOW_W)] & low);
    end
    return |(group & high);
  endfunction

  // Lowest set bit, in groups of eight, so the search is short whatever
  // structure synthesis gives each group.
  localparam int GROUP = 8;
  localparam int GROUPS = RINGS / GROUP;

  function automatic logic [RINGS-1:0] first_set(logic [RINGS-1:0] vector);
    logic [GROUPS-1:0]       any;
    logic [GROUPS-1:0]       first_group;
    logic [RINGS-1:0]        result;
    logic                    seen;
    for (int g = 0; g < GROUPS; g++) begin
      any[g] = vector[g * GROUP +: GROUP] != '0;
    end
    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      first_group[g] = any[g] & ~seen;
      seen = seen | any[g];
    end
    for (int g = 0; g < GROUPS; g++) begin
      seen = 1'b0;
      for (int i = 0; i < GROUP; i++) begin
        result[g * GROUP + i] = first_group[g] & vector[g * GROUP + i] & ~seen;
        seen = seen | vector[g * GROUP + i];
      end
    end
    return result;
  endfunction

  // one bit of every ring, selected by a one-hot vector
  function automatic logic select_column(logic [RINGS-1:0] column, logic [RINGS-1:0] select);
    return |(column & select);
  endfunction

  // ring state
  logic [ROW_W-1:0]      base [RINGS];
  logic [ROW_W-1:0]      last [RINGS];
  logic [RINGS-1:0]      has_rows;
  logic [POSITION_W-1:0] head [RINGS];
  logic [POSITION_W-1:0] tail [RINGS];
  logic [RINGS-1:0]      head_last;
  logic [RINGS-1:0]      tail_last;
  logic [COUNT_W-1:0]    span [RINGS];
  logic [COUNT_W-1:0]    gap [RINGS];
  logic [RINGS-1:0]      full;
  logic [RINGS-1:0]      dirty;

  // events by ring
  logic [RINGS-1:0] cfg_select;
  logic [RINGS-1:0] cfg_hit;
  logic [RINGS-1:0] append_hit;
  logic [RINGS-1:0] move_hit;
  logic [RINGS-1:0] retire_hit;
  logic [RINGS-1:0] walk_hit;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      cfg_select[r] = cfg_ring == RING_W'(r);
      cfg_hit[r] = cfg_valid & cfg_select[r];
      append_hit[r] = append & slot_ring[r];
      move_hit[r] = move_write & slot_ring[r];
      retire_hit[r] = retire & (retire_ring == RING_W'(r));
    end
  end

  // configured bounds
  logic [ROW_W-1:0] cfg_last;
  logic             cfg_has_rows;
  logic             cfg_one_row;

  assign cfg_last = ROW_W'({1'b0, cfg_base} + cfg_rows - 1'b1);
  assign cfg_has_rows = cfg_rows != '0;
  assign cfg_one_row = cfg_rows == RING_ROWS_W'(1);

  // slot ring read and its next values
  logic [POSITION_W-1:0] slot_head_next;
  logic                  slot_head_next_last;
  logic [POSITION_W-1:0] slot_tail_next;
  logic                  slot_tail_next_last;
  logic [COUNT_W-1:0]    slot_span_next;
  logic                  slot_full_next;

  always_comb begin
    logic [RINGS-1:0] column;
    for (int i = 0; i < ROW_W; i++) begin
      for (int r = 0; r < RINGS; r++) begin
        column[r] = base[r][i];
      end
      slot_base[i] = select_column(column, slot_ring);
      for (int r = 0; r < RINGS; r++) begin
        column[r] = last[r][i];
      end
      slot_last[i] = select_column(column, slot_ring);
    end
    for (int i = 0; i < POSITION_W; i++) begin
      for (int r = 0; r < RINGS; r++) begin
        column[r] = head[r][i];
      end
      slot_head[i] = select_column(column, slot_ring);
      for (int r = 0; r < RINGS; r++) begin
        column[r] = tail[r][i];
      end
      slot_tail[i] = select_column(column, slot_ring);
    end
    for (int i = 0; i < COUNT_W; i++) begin
      for (int r = 0; r < RINGS; r++) begin
        column[r] = span[r][i];
      end
      slot_span[i] = select_column(column, slot_ring);
    end
  end

  // Each head and tail carries a flag for its ring's last row, so the cycle 5
  // address path needs no row compare.
  assign slot_head_last = select_column(head_last, slot_ring);
  assign slot_tail_last = select_column(tail_last, slot_ring);

  assign slot_head_next = next_position(slot_head, slot_base, slot_head_last);
  assign slot_head_next_last = slot_head_next[POSITION_W-1:BANK_W] == slot_last;
  assign slot_tail_next = next_position(slot_tail, slot_base, slot_tail_last);
  assign slot_tail_next_last = slot_tail_next[POSITION_W-1:BANK_W] == slot_last;
  assign slot_span_next = slot_span + 1'b1;
  assign slot_full_next = slot_tail_next == slot_head;

  // The full flag of an appended ring is registered here and applied a cycle
  // later, which keeps the tail compare off the 32 flag inputs. room_full
  // takes it directly, so it still rises at the end of cycle 6.
  logic [RINGS-1:0] append_late;
  logic             append_full_late;
  logic             append_walked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_late <= '0;
    end else begin
      append_late <= append_hit;
    end
  end

  always_ff @(posedge clk) begin
    append_full_late <= slot_full_next & ~append_walked;
  end

  // retired ring gap
  logic [COUNT_W-1:0] retire_gap;
  logic [COUNT_W-1:0] retire_gap_next;

  always_comb begin
    logic [RINGS-1:0] column;
    for (int i = 0; i < COUNT_W; i++) begin
      for (int r = 0; r < RINGS; r++) begin
        column[r] = gap[r][i];
      end
      retire_gap[i] = read_column(column, retire_ring);
    end
  end

  assign retire_gap_next = retire_gap + 1'b1;

  // walker stage 1: pick a marked ring, read its head and bounds
  logic                  read_active;
  logic [RINGS-1:0]      read_ring;
  logic [POSITION_W-1:0] read_head;
  logic                  read_head_last;
  logic [ROW_W-1:0]      read_base;
  logic [ROW_W-1:0]      read_last;
  logic                  read_stale;
  logic                  walk_active;
  logic [RINGS-1:0]      walk_ring;
  logic [RING_W-1:0]     walk_pointer;

  logic [RINGS-1:0]      pick_request;
  logic [RINGS-1:0]      pick_masked;
  logic [RINGS-1:0]      pick_grant;
  logic                  pick_any;
  logic [POSITION_W-1:0] pick_head;
  logic                  pick_head_last;
  logic [ROW_W-1:0]      pick_base;
  logic [ROW_W-1:0]      pick_last;

  // Rings in stages 2 and 3 are left out, because their head is written at
  // the end of stage 3.
  assign pick_request = dirty
                      & ~(read_ring & {RINGS{read_active}})
                      & ~(walk_ring & {RINGS{walk_active}});

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      pick_masked[r] = pick_request[r] & (RING_W'(r) > walk_pointer);
    end
  end

  assign pick_grant = (pick_masked != '0) ? first_set(pick_masked) : first_set(pick_request);
  assign pick_any = pick_request != '0;

  always_comb begin
    logic [RINGS-1:0] column;
    for (int i = 0; i < POSITION_W; i++) begin
      for (int r = 0; r < RINGS; r++) begin
        column[r] = head[r][i];
      end
      pick_head[i] = select_column(column, pick_grant);
    end
    pick_head_last = select_column(head_last, pick_grant);
    for (int i = 0; i < ROW_W; i++) begin
      for (int r = 0; r < RINGS; r++) begin
        column[r] = base[r][i];
      end
      pick_base[i] = select_column(column, pick_grant);
      for (int r = 0; r < RINGS; r++) begin
        column[r] = last[r][i];
      end
      pick_last[i] = select_column(column, pick_grant);
    end
  end

  // The round-robin pointer is taken from stage 2, one cycle late, to keep the
  // encoder off the pick path.
  logic [RING_W-1:0] read_number;

  always_comb begin
    logic [RINGS-1:0] column;
    for (int i = 0; i < RING_W; i++) begin
      for (int r = 0; r < RINGS; r++) begin
        column[r] = r[i];
      end
      read_number[i] = select_column(column, read_ring);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      walk_active <= 1'b0;
      walk_pointer <= '0;
    end else begin
      read_active <= pick_any;
      walk_active <= read_active;
      if (read_active) begin
        walk_pointer <= read_number;
      end
    end
  end

  // A move or a configuration of the ring in stage 1 or 2 makes its head read
  // stale.
  always_ff @(posedge clk) begin
    read_ring <= pick_grant;
    read_head <= pick_head;
    read_head_last <= pick_head_last;
    read_base <= pick_base;
    read_last <= pick_last;
    read_stale <= (pick_grant & (move_hit | cfg_hit)) != '0;
  end

  // walker stage 2: valid bits of the head row, and the span they cover
  logic [COUNT_W-1:0]    read_span;
  logic [POSITION_W-1:0] walk_head;
  logic                  walk_head_last;
  logic [ROW_W-1:0]      walk_base;
  logic [ROW_W-1:0]      walk_last;
  logic                  walk_stale;
  logic [BANKS-1:0]      walk_row_valid;
  logic [COUNT_W-1:0]    walk_limit;

  assign walk_row = read_head[POSITION_W-1:BANK_W];

  always_comb begin
    logic [RINGS-1:0] column;
    for (int i = 0; i < COUNT_W; i++) begin
      for (int r = 0; r < RINGS; r++) begin
        column[r] = span[r][i];
      end
      read_span[i] = select_column(column, read_ring);
    end
  end

  // An append at the end of this cycle sets a bit beyond the span read here,
  // so that span bounds the pass in stage 3.
  always_ff @(posedge clk) begin
    walk_ring <= read_ring;
    walk_head <= read_head;
    walk_head_last <= read_head_last;
    walk_base <= read_base;
    walk_last <= read_last;
    walk_stale <= read_stale | ((read_ring & (move_hit | cfg_hit)) != '0);
    walk_row_valid <= walk_valid;
    walk_limit <= read_span;
  end

  // walker stage 3: pass retired positions of the head row
  logic [COUNT_W-1:0]    walk_span;
  logic [COUNT_W-1:0]    walk_gap;
  logic [ROW_W-1:0]      walk_head_row;
  logic [BANK_W-1:0]     walk_bank;
  logic [BANKS-1:0]      walk_pass;
  logic [2:0]            walk_count;
  logic                  walk_passed;
  logic                  walk_row_done;
  logic [POSITION_W-1:0] walk_head_next;
  logic                  walk_head_next_last;
  logic                  walk_more;
  logic                  walk_cancel;
  logic                  walk_write;
  logic                  walk_append;
  logic                  walk_retire;
  logic [COUNT_W-1:0]    walk_span_next;
  logic [COUNT_W-1:0]    walk_gap_next;

  assign walk_head_row = walk_head[POSITION_W-1:BANK_W];
  assign walk_bank = walk_head[BANK_W-1:0];

  always_comb begin
    logic [RINGS-1:0] column;
    for (int i = 0; i < COUNT_W; i++) begin
      for (int r = 0; r < RINGS; r++) begin
        column[r] = span[r][i];
      end
      walk_span[i] = select_column(column, walk_ring);
      for (int r = 0; r < RINGS; r++) begin
        column[r] = gap[r][i];
      end
      walk_gap[i] = select_column(column, walk_ring);
    end
  end

  // Passed positions are consecutive from the head and stay inside the span.
  always_comb begin
    logic in_span;
    logic chain;
    walk_count = '0;
    chain = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      in_span = (walk_limit[COUNT_W-1:BANK_W] != '0)
              | (walk_limit[BANK_W-1:0] > BANK_W'(BANK_W'(b) - walk_bank));
      chain = ((walk_bank == BANK_W'(b)) | chain) & in_span & ~walk_row_valid[b];
      walk_pass[b] = chain;
      walk_count = walk_count + {2'b00, chain};
    end
  end

  assign walk_passed = walk_pass != '0;
  assign walk_row_done = walk_pass[BANKS-1];
  assign walk_head_next = walk_row_done
                        ? {next_row(walk_head_row, walk_base, walk_head_last), BANK_W'(0)}
                        : {walk_head_row, walk_bank + walk_count[BANK_W-1:0]};
  assign walk_head_next_last = walk_head_next[POSITION_W-1:BANK_W] == walk_last;
  assign walk_more = walk_row_done & (walk_limit > COUNT_W'(walk_count));

  // The ring compares come from flops, so the late move and configuration
  // strobes only gate them.
  logic walk_slot_ring;
  logic walk_cfg_ring;

  assign walk_slot_ring = (walk_ring & slot_ring) != '0;
  assign walk_cfg_ring = select_column(walk_ring, cfg_select);
  assign walk_cancel = walk_stale | (move_write & walk_slot_ring) | (cfg_valid & walk_cfg_ring);
  assign walk_write = walk_active & ~walk_cancel;
  assign walk_hit = walk_ring & {RINGS{walk_write}};

  // An append or retire of the walked ring in this cycle is added here, and
  // its own write is dropped.
  assign walk_append = append & walk_slot_ring;
  assign append_walked = walk_append & walk_write & walk_passed;
  assign walk_retire = (walk_ring & retire_hit) != '0;

  // The count comes late, so every possible result is formed early and the
  // count only selects one.
  logic [COUNT_W-1:0] walk_span_step [BANKS + 2];
  logic [COUNT_W-1:0] walk_gap_step [BANKS + 2];
  logic [2:0]         walk_span_drop;
  logic [2:0]         walk_gap_drop;

  always_comb begin
    for (int m = 0; m <= BANKS + 1; m++) begin
      walk_span_step[m] = walk_span + 1'b1 - COUNT_W'(m);
      walk_gap_step[m] = walk_gap + 1'b1 - COUNT_W'(m);
    end
  end

  assign walk_span_drop = walk_count + {2'b00, ~walk_append};
  assign walk_gap_drop = walk_count + {2'b00, ~walk_retire};

  always_comb begin
    logic [BANKS+1:0] span_select;
    logic [BANKS+1:0] gap_select;
    logic [BANKS+1:0] column;
    for (int m = 0; m <= BANKS + 1; m++) begin
      span_select[m] = walk_span_drop == 3'(m);
      gap_select[m] = walk_gap_drop == 3'(m);
    end
    for (int i = 0; i < COUNT_W; i++) begin
      for (int m = 0; m <= BANKS + 1; m++) begin
        column[m] = walk_span_step[m][i];
      end
      walk_span_next[i] = |(column & span_select);
      for (int m = 0; m <= BANKS + 1; m++) begin
        column[m] = walk_gap_step[m][i];
      end
      walk_gap_next[i] = |(column & gap_select);
    end
  end

  // per-ring registers
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    logic bounds_clk;
    logic head_clk;
    logic tail_clk;
    logic span_clk;
    logic gap_clk;
    logic [ROW_W-1:0] ring_base;
    logic [ROW_W-1:0] ring_last;
    logic ring_has_rows;
    logic [POSITION_W-1:0] ring_head;
    logic ring_head_last;
    logic [POSITION_W-1:0] ring_tail;
    logic ring_tail_last;
    logic [COUNT_W-1:0] ring_span;
    logic [COUNT_W-1:0] ring_gap;
    logic settled;
    logic gap_four;
    logic few_live;

    // bounds
    mrp_clock_gate u_bounds_gate (
      .clk         (clk),
      .enable      (cfg_hit[r] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (bounds_clk)
    );

    always_ff @(posedge bounds_clk) begin
      ring_base <= cfg_base;
      ring_last <= cfg_last;
      ring_has_rows <= rst_n & cfg_has_rows;
    end

    assign has_rows[r] = ring_has_rows;
    assign base[r] = ring_base;
    assign last[r] = ring_last;

    // A move write steps the head past the entry it moved. In a full ring the
    // tail is that same position, so head and tail both advance and the span
    // stays.
    mrp_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (cfg_hit[r] | move_hit[r] | walk_hit[r]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (cfg_hit[r]) begin
        ring_head <= {cfg_base, BANK_W'(0)};
        ring_head_last <= cfg_one_row;
      end else if (move_hit[r]) begin
        ring_head <= slot_head_next;
        ring_head_last <= slot_head_next_last;
      end else begin
        ring_head <= walk_head_next;
        ring_head_last <= walk_head_next_last;
      end
    end

    assign head[r] = ring_head;
    assign head_last[r] = ring_head_last;

    // tail
    mrp_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (cfg_hit[r] | append_hit[r] | move_hit[r]),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      if (cfg_hit[r]) begin
        ring_tail <= {cfg_base, BANK_W'(0)};
        ring_tail_last <= cfg_one_row;
      end else begin
        ring_tail <= slot_tail_next;
        ring_tail_last <= slot_tail_next_last;
      end
    end

    assign tail[r] = ring_tail;
    assign tail_last[r] = ring_tail_last;

    // span
    mrp_clock_gate u_span_gate (
      .clk         (clk),
      .enable      (~rst_n | cfg_hit[r] | walk_hit[r] | append_hit[r]),
      .test_enable (scan_en),
      .gated_clk   (span_clk)
    );

    always_ff @(posedge span_clk) begin
      if (!rst_n || cfg_hit[r]) begin
        ring_span <= '0;
      end else if (walk_hit[r]) begin
        ring_span <= walk_span_next;
      end else begin
        ring_span <= slot_span_next;
      end
    end

    assign span[r] = ring_span;

    // gap
    mrp_clock_gate u_gap_gate (
      .clk         (clk),
      .enable      (~rst_n | cfg_hit[r] | walk_hit[r] | retire_hit[r]),
      .test_enable (scan_en),
      .gated_clk   (gap_clk)
    );

    always_ff @(posedge gap_clk) begin
      if (!rst_n || cfg_hit[r]) begin
        ring_gap <= '0;
      end else if (walk_hit[r]) begin
        ring_gap <= walk_gap_next;
      end else begin
        ring_gap <= retire_gap_next;
      end
    end

    assign gap[r] = ring_gap;

    // Full is kept as a flag, because an append never reaches a full ring
    // and a move keeps the span. An append sets it one cycle late.
    always_ff @(posedge clk) begin
      if (!rst_n || cfg_hit[r]) begin
        full[r] <= 1'b0;
      end else if (walk_hit[r] && walk_passed) begin
        full[r] <= 1'b0;
      end else if (append_late[r]) begin
        full[r] <= append_full_late;
      end
    end

    // marked for the walker
    always_ff @(posedge clk) begin
      if (!rst_n || cfg_hit[r]) begin
        dirty[r] <= 1'b0;
      end else begin
        dirty[r] <= (dirty[r] & ~pick_grant[r])
                  | retire_hit[r]
                  | move_hit[r]
                  | (walk_ring[r] & walk_active & (walk_more | walk_cancel));
      end
    end

    // room, once the walker has caught up with the ring
    assign settled = ~dirty[r] & ~(read_active & read_ring[r]) & ~(walk_active & walk_ring[r]);
    assign gap_four = gap[r][COUNT_W-1:2] != '0;
    assign few_live = (span[r][COUNT_W-1:3] == '0)
                    & span[r][2]
                    & (span[r][1:0] != '0)
                    & (span[r][1:0] <= gap[r][1:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room_full[r] <= 1'b1;
        room_move[r] <= 1'b0;
      end else begin
        room_full[r] <= ~has_rows[r] | full[r] | (append_late[r] & append_full_late);
        // A full ring with no retired position asks for no move, since a move
        // there frees nothing and would hold the list for ever.
        room_move[r] <= settled & (gap_four | few_live | (has_rows[r] & full[r] & (gap[r] != '0)));
      end
    end
  end

endmodule
