// Slot scheduler. Each tenant offers one candidate slot per cycle, chosen in
// the order move write, next search slot, reissue, move read and waiting head,
// and deficit round-robin grants one tenant per cycle. The grant is registered
// as the stage 3 record. Continuing searches block new searches of their list,
// a search waiting for reissue blocks new searches of its tenant, and reissues
// and move reads wait until no search of the list is in flight. A tenant
// held after a refused spill clear loses only its waiting head, so its searches
// in flight and its moves still finish.
module mrp_scheduler
  import mrp_pkg::*;
#(
  parameter int PLACES = 32,
  parameter int PLACE_W = 5
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // waiting heads
  input  logic [TENANTS-1:0]            wait_valid,
  input  logic [TENANTS*PLACE_W-1:0]    wait_place,
  input  logic [TENANTS*OPCODE_W-1:0]   wait_opcode,
  output logic [TENANTS-1:0]            wait_pop,

  // reissue heads
  input  logic [TENANTS-1:0]            reissue_valid,
  input  logic [TENANTS*PLACE_W-1:0]    reissue_place,
  input  logic [TENANTS-1:0]            reissue_list,
  output logic                          reissue_pop,

  // tenant conditions
  input  logic [TENANTS-1:0]            tenant_enable,
  input  logic [TENANTS-1:0]            tenant_hold,
  input  logic [TENANTS-1:0]            wait_hold,
  input  logic [TENANTS*8-1:0]          tenant_quantum,
  input  logic [RINGS-1:0]              ring_empty,
  input  logic [RINGS-1:0]              would_spill,
  input  logic                          spill_space,

  // contexts
  input  logic                          free_any,
  input  logic [CONTEXT_W-1:0]          free_context,
  input  logic [RINGS-1:0]              ring_busy,

  // moves
  input  logic [RINGS-1:0]              move_read_wanted,
  input  logic [TENANTS-1:0]            move_write_ready,
  input  logic [TENANTS-1:0]            move_list,
  input  logic [TENANTS*SLICE_W-1:0]    move_slice,
  input  logic [RINGS-1:0]              move_hold_search,
  input  logic [RINGS-1:0]              move_hold_all,

  // verdicts that steer later slots
  input  logic                          continue_valid,
  input  logic [RING_W-1:0]             continue_ring,
  input  logic [CONTEXT_W-1:0]          continue_context,
  input  logic [PLACE_W-1:0]            continue_place,
  input  logic                          complete_valid,
  input  logic [RING_W-1:0]             complete_ring,

  // grant, stage 2, by tenant
  output logic [TENANTS-1:0]            grant_append,
  output logic [TENANTS-1:0]            grant_spill,
  output logic [TENANTS-1:0]            grant_move_read,
  output logic [TENANTS-1:0]            grant_move_write,
  output logic [TENANTS-1:0]            grant_list,
  output logic                          grant_first,
  output logic [RING_W-1:0]             grant_ring,

  // grant record, stage 3
  output logic                          record_valid,
  output logic [2:0]                    record_kind,
  output logic [TENANT_W-1:0]           record_tenant,
  output logic                          record_list,
  output logic [PLACE_W-1:0]            record_place,
  output logic [CONTEXT_W-1:0]          record_context,
  output logic                          record_reissue,
  output logic [SLICE_W-1:0]            record_slice,
  output logic [PLACES-1:0]             record_place_select,
  output logic [TENANTS-1:0]            record_tenant_select,
  output logic [RINGS-1:0]              record_ring_select
);

  localparam logic [2:0] KIND_SPILL = 3'd5;
  localparam logic [2:0] KIND_ERROR = 3'd6;
  localparam int QUANTUM_W = 8;

  // list state
  logic [RINGS-1:0]        next_pending;
  logic [CONTEXT_W-1:0]    next_context [RINGS];
  logic [PLACE_W-1:0]      next_place [RINGS];
  logic [RINGS-1:0]        list_block;
  logic [RINGS-1:0]        just_granted;

  // candidate of each tenant
  logic [TENANTS-1:0]      eligible;
  logic [2:0]              cand_kind [TENANTS];
  logic [TENANTS-1:0]      cand_list;
  logic [PLACE_W-1:0]      cand_place [TENANTS];
  logic [CONTEXT_W-1:0]    cand_context [TENANTS];
  logic [SLICE_W-1:0]      cand_slice [TENANTS];
  logic [TENANTS-1:0]      cand_reissue;
  logic [TENANTS-1:0]      cand_wait;

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      logic [RING_W-1:0] reissue_ring;
      logic [3:0] head_ok;
      logic [2:0] head_kind [4];
      logic wait_ok;
      logic [2:0] wait_kind;
      logic reissue_ok;
      logic move_read_ok;

      reissue_ring = {TENANT_W'(t), reissue_list[t]};

      // The waiting head's outcome is formed for each of the four opcodes,
      // and the head's opcode, which comes from the far side of the
      // buffer, picks one of them last.
      for (int o = 0; o < 4; o++) begin
        logic [RING_W-1:0] ring;
        logic error;

        ring = {TENANT_W'(t), o[0]};
        error = !tenant_enable[t] || ring_empty[ring];
        if (error) begin
          head_ok[o] = 1'b1;
          head_kind[o] = KIND_ERROR;
        end else if (!o[1]) begin
          head_ok[o] = !list_block[ring] && !reissue_valid[t] && !move_hold_search[ring] && free_any;
          head_kind[o] = SLOT_SEARCH_FIRST;
        end else begin
          head_ok[o] = !move_hold_all[ring] && (!would_spill[ring] || spill_space);
          head_kind[o] = would_spill[ring] ? KIND_SPILL : SLOT_APPEND;
        end
      end
      wait_ok = wait_valid[t] && !wait_hold[t] && head_ok[wait_opcode[t*OPCODE_W +: OPCODE_W]];
      wait_kind = head_kind[wait_opcode[t*OPCODE_W +: OPCODE_W]];

      // reissue and move read need a list with no search in flight
      reissue_ok = reissue_valid[t] && !ring_busy[reissue_ring] && !just_granted[reissue_ring] && !move_hold_search[reissue_ring] && free_any;
      move_read_ok = |(move_read_wanted[2*t +: 2] & ~ring_busy[2*t +: 2] & ~just_granted[2*t +: 2]);

      eligible[t] = 1'b1;
      cand_kind[t] = SLOT_MOVE_WRITE;
      cand_list[t] = move_list[t];
      cand_place[t] = wait_place[t*PLACE_W +: PLACE_W];
      cand_context[t] = free_context;
      cand_slice[t] = move_slice[t*SLICE_W +: SLICE_W];
      cand_reissue[t] = 1'b0;
      cand_wait[t] = 1'b0;

      if (move_write_ready[t]) begin
        cand_kind[t] = SLOT_MOVE_WRITE;
      end else if (next_pending[2*t]) begin
        cand_kind[t] = SLOT_SEARCH_NEXT;
        cand_list[t] = LIST_POSTED;
        cand_place[t] = next_place[2*t];
        cand_context[t] = next_context[2*t];
      end else if (next_pending[2*t + 1]) begin
        cand_kind[t] = SLOT_SEARCH_NEXT;
        cand_list[t] = LIST_UNEXPECTED;
        cand_place[t] = next_place[2*t + 1];
        cand_context[t] = next_context[2*t + 1];
      end else if (reissue_ok) begin
        cand_kind[t] = SLOT_SEARCH_FIRST;
        cand_list[t] = reissue_list[t];
        cand_place[t] = reissue_place[t*PLACE_W +: PLACE_W];
        cand_reissue[t] = 1'b1;
      end else if (move_read_ok) begin
        cand_kind[t] = SLOT_MOVE_READ;
      end else if (wait_ok) begin
        cand_list[t] = wait_opcode[t*OPCODE_W];
        cand_wait[t] = 1'b1;
        cand_kind[t] = wait_kind;
      end else begin
        eligible[t] = 1'b0;
      end
      if (tenant_hold[t]) begin
        eligible[t] = 1'b0;
      end
    end
  end

  logic [TENANTS-1:0]      grant_next;
  logic [TENANTS-1:0]      grant_first_by;

  // Deficit round-robin on one-hot tenant vectors, so the grant and the
  // record reads are AND-OR trees rather than binary multiplexers.
  logic [TENANTS-1:0]      pointer;
  logic [TENANTS-1:0]      above;
  logic [TENANTS-1:0]      above_n;
  logic [QUANTUM_W-1:0]    credit;
  logic                    stay;
  logic [TENANTS-1:0]      above_eligible;
  logic [TENANTS-1:0]      first_above;
  logic [TENANTS-1:0]      first_any;
  logic [TENANTS-1:0]      next_select;
  logic [TENANTS-1:0]      winner_select;
  logic [TENANT_W-1:0]     winner;
  logic [QUANTUM_W-1:0]    winner_quantum;

  // The credit counts the slots left in the quantum including the one
  // granted, so a new quantum loads without a decrement.
  assign stay = ((eligible & pointer) != '0) && (credit > QUANTUM_W'(1));
  // above is stored inverted because its bit 1 and pointer[0] load the same
  // value, and synthesis would merge the two flops.
  assign above = ~above_n;
  assign above_eligible = eligible & above;
  assign first_above = above_eligible & (~above_eligible + 1'b1);
  assign first_any = eligible & (~eligible + 1'b1);
  assign next_select = (above_eligible != '0) ? first_above : first_any;
  assign winner_select = stay ? pointer : next_select;

  always_comb begin
    winner = '0;
    winner_quantum = '0;
    for (int t = 0; t < TENANTS; t++) begin
      winner = winner | (TENANT_W'(t) & {TENANT_W{winner_select[t]}});
      winner_quantum = winner_quantum | (tenant_quantum[t*QUANTUM_W +: QUANTUM_W] & {QUANTUM_W{next_select[t]}});
    end
  end

  // fields of the winner
  logic [2:0]              winner_kind;
  logic                    winner_list;
  logic [PLACE_W-1:0]      winner_place;
  logic [CONTEXT_W-1:0]    winner_context;
  logic [SLICE_W-1:0]      winner_slice;
  logic                    winner_reissue;

  always_comb begin
    winner_kind = '0;
    winner_list = 1'b0;
    winner_place = '0;
    winner_context = '0;
    winner_slice = '0;
    winner_reissue = 1'b0;
    for (int t = 0; t < TENANTS; t++) begin
      winner_kind = winner_kind | (cand_kind[t] & {3{winner_select[t]}});
      winner_list = winner_list | (cand_list[t] & winner_select[t]);
      winner_place = winner_place | (cand_place[t] & {PLACE_W{winner_select[t]}});
      winner_context = winner_context | (cand_context[t] & {CONTEXT_W{winner_select[t]}});
      winner_slice = winner_slice | (cand_slice[t] & {SLICE_W{winner_select[t]}});
      winner_reissue = winner_reissue | (cand_reissue[t] & winner_select[t]);
    end
  end

  logic                    grant_valid;

  assign grant_valid = |eligible;

  // Consumers of the grant decode it from the one-hot winner and each
  // tenant's own candidate, which keeps the 16-way field read off their paths.
  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      grant_append[t] = winner_select[t] && (cand_kind[t] == SLOT_APPEND);
      grant_spill[t] = winner_select[t] && (cand_kind[t] == KIND_SPILL);
      grant_move_read[t] = winner_select[t] && (cand_kind[t] == SLOT_MOVE_READ);
      grant_move_write[t] = winner_select[t] && (cand_kind[t] == SLOT_MOVE_WRITE);
      grant_next[t] = winner_select[t] && (cand_kind[t] == SLOT_SEARCH_NEXT);
      grant_first_by[t] = winner_select[t] && (cand_kind[t] == SLOT_SEARCH_FIRST);
    end
  end

  assign grant_list = cand_list;
  assign grant_first = |grant_first_by;
  assign grant_ring = {winner, winner_list};

  // The context table's ring view misses the search granted in the cycle
  // before, so that grant is kept by list in flops of its own, which keeps
  // the record's kind decode out of the grant loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      just_granted <= '0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        just_granted[r] <= (grant_first_by[r/2] || grant_next[r/2]) && (cand_list[r/2] == r[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= TENANTS'(1);
      above_n <= TENANTS'(1);
      credit <= '0;
    end else if (stay) begin
      credit <= credit - QUANTUM_W'(1);
    end else if (grant_valid) begin
      pointer <= next_select;
      above_n <= (next_select << 1) - 1'b1;
      credit <= winner_quantum;
    end
  end

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      wait_pop[t] = grant_valid && winner_select[t] && cand_wait[t];
    end
  end

  // grant record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= grant_valid;
    end
  end

  // The record's fields are a gated bank, which keeps a hold multiplexer off
  // the end of the grant loop.
  logic                    record_clk;

  mrp_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_kind <= winner_kind;
    record_tenant <= winner;
    record_list <= winner_list;
    record_place <= winner_place;
    record_context <= winner_context;
    record_reissue <= winner_reissue;
    record_slice <= winner_slice;
  end

  // The stage 3 reads take the record one-hot, decoded here after the grant.
  // The selects are stored inverted, so the read trees take them from QN,
  // the only output of the kit's flops.
  logic [PLACES-1:0]       place_select_n;
  logic [TENANTS-1:0]      tenant_select_n;
  logic [RINGS-1:0]        ring_select_n;

  always_ff @(posedge record_clk) begin
    for (int p = 0; p < PLACES; p++) begin
      place_select_n[p] <= (winner_place != PLACE_W'(p));
    end
    tenant_select_n <= ~winner_select;
    for (int r = 0; r < RINGS; r++) begin
      ring_select_n[r] <= !(winner_select[r/2] && (cand_list[r/2] == r[0]));
    end
  end

  assign record_place_select = ~place_select_n;
  assign record_tenant_select = ~tenant_select_n;
  assign record_ring_select = ~ring_select_n;

  assign reissue_pop = record_valid && record_reissue;

  // next slots and list blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_pending <= '0;
      list_block <= '0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        if (continue_valid && (continue_ring == RING_W'(r))) begin
          next_pending[r] <= 1'b1;
        end else if (grant_next[r/2] && (cand_list[r/2] == r[0])) begin
          next_pending[r] <= 1'b0;
        end
        if (continue_valid && (continue_ring == RING_W'(r))) begin
          list_block[r] <= 1'b1;
        end else if (complete_valid && (complete_ring == RING_W'(r))) begin
          list_block[r] <= 1'b0;
        end
      end
    end
  end

  // each list's next slot in a gated bank, stored inverted
  for (genvar r = 0; r < RINGS; r++) begin : gen_next
    logic                 next_clk;
    logic [CONTEXT_W-1:0] context_n;
    logic [PLACE_W-1:0]   place_n;

    mrp_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (continue_valid && (continue_ring == RING_W'(r))),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      context_n <= ~continue_context;
      place_n <= ~continue_place;
    end

    assign next_context[r] = ~context_n;
    assign next_place[r] = ~place_n;
  end

endmodule
