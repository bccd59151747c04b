// Match slice: 1,024 entries in four SRAMs, 32 rings and the search contexts
//
// A slot is registered at the slice input in cycle 4. In cycle 5 the slice looks
// up the ring or the context cursor and presents up to four row addresses, in
// cycle 6 the SRAMs read and the four entries are compared, and in cycle 7 the
// oldest two matches of the search so far are registered as the report. A retire
// from the verdict clears its valid bit at the end of the cycle it arrives.
module mrp_slice
  import mrp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SLICE_W-1:0]         slice_id,

  // slot bus
  input  logic                       slot_valid,
  input  logic [2:0]                 slot_kind,
  input  logic [CONTEXT_W-1:0]       slot_context,
  input  logic [RING_W-1:0]          slot_ring,
  input  logic [SLICE_W-1:0]         slot_target,
  input  logic [KEY_W-1:0]           slot_key,
  input  logic [WILD_W-1:0]          slot_wild,
  input  logic [SEQ_W-1:0]           slot_seq,
  input  logic [HANDLE_W-1:0]        slot_handle,

  // retire
  input  logic                       verdict_retire,
  input  logic [SLICE_W-1:0]         verdict_slice,
  input  logic [RING_W-1:0]          verdict_ring,
  input  logic [INDEX_W-1:0]         verdict_index,

  // ring configuration
  input  logic                       cfg_valid,
  input  logic [RING_W-1:0]          cfg_ring,
  input  logic [ROW_W-1:0]           cfg_base,
  input  logic [RING_ROWS_W-1:0]     cfg_rows,

  // candidate report
  output logic                       rpt_valid,
  output logic [CONTEXT_W-1:0]       rpt_context,
  output logic [1:0]                 rpt_hit,
  output logic [2*SEQ_W-1:0]         rpt_seq,
  output logic [2*HANDLE_W-1:0]      rpt_handle,
  output logic [2*INDEX_W-1:0]       rpt_index,
  output logic                       rpt_excess,
  output logic                       rpt_more,
  output logic                       rpt_stale,

  // room and move requests by ring
  output logic [RINGS-1:0]           room_full,
  output logic [RINGS-1:0]           room_move,

  // scan
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out
);

  localparam int COUNT_W = POSITION_W + 1;
  localparam int TAG_W = 32;
  localparam int SOURCE_W = 16;
  localparam int CONTEXT_KEY_W = KEY_W - SOURCE_W - TAG_W;

  // slot input flops
  logic                       in_valid;
  logic                       in_first;
  logic                       in_next;
  logic                       in_append_kind;
  logic                       in_move_read_kind;
  logic                       in_move_write_kind;
  logic [CONTEXT_W-1:0]       in_context;
  logic [SEARCH_CONTEXTS-1:0] in_context_select;
  logic [RING_W-1:0]          in_ring;
  logic [RINGS-1:0]           in_ring_select;
  logic                       in_mine;
  logic [KEY_W-1:0]           in_key;
  logic [WILD_W-1:0]          in_wild;
  logic [SEQ_W-1:0]           in_seq;
  logic [HANDLE_W-1:0]        in_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= slot_valid;
    end
  end

  // Ring and context are also kept one-hot, so the cycle 5 table reads start
  // without a decoder on the SRAM address path.
  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      in_ring_select[r] <= slot_ring == RING_W'(r);
    end
    for (int c = 0; c < SEARCH_CONTEXTS; c++) begin
      in_context_select[c] <= slot_context == CONTEXT_W'(c);
    end
  end

  // slot kind, one-hot
  always_ff @(posedge clk) begin
    in_first <= slot_kind == SLOT_SEARCH_FIRST;
    in_next <= slot_kind == SLOT_SEARCH_NEXT;
    in_append_kind <= slot_kind == SLOT_APPEND;
    in_move_read_kind <= slot_kind == SLOT_MOVE_READ;
    in_move_write_kind <= slot_kind == SLOT_MOVE_WRITE;
  end

  always_ff @(posedge clk) begin
    in_context <= slot_context;
    in_ring <= slot_ring;
    in_mine <= slot_target == slice_id;
    in_key <= slot_key;
    in_wild <= slot_wild;
    in_seq <= slot_seq;
    in_handle <= slot_handle;
  end

  // configuration input flops
  logic                   ring_cfg_valid;
  logic [RING_W-1:0]      ring_cfg_ring;
  logic [ROW_W-1:0]       ring_cfg_base;
  logic [RING_ROWS_W-1:0] ring_cfg_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_cfg_valid <= 1'b0;
    end else begin
      ring_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_cfg_ring <= cfg_ring;
    ring_cfg_base <= cfg_base;
    ring_cfg_rows <= cfg_rows;
  end

  // Retire clears its valid bit without an input flop. The ring counts follow
  // one cycle later from a registered copy, which keeps verdict_ring off the
  // counter paths.
  logic              retire_here;
  logic              retire_late;
  logic [RING_W-1:0] retire_late_ring;

  assign retire_here = verdict_retire & (verdict_slice == slice_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_late <= 1'b0;
    end else begin
      retire_late <= retire_here;
    end
  end

  always_ff @(posedge clk) begin
    retire_late_ring <= verdict_ring;
  end

  // cycle 5: slot decode
  logic hold_live;
  logic in_search;
  logic in_append;
  logic in_move_read;
  logic in_move_write;

  assign in_search = in_valid & (in_first | in_next);
  assign in_append = in_valid & in_mine & in_append_kind;
  assign in_move_read = in_valid & in_mine & in_move_read_kind;
  assign in_move_write = in_valid & in_mine & in_move_write_kind & hold_live;

  // cycle 5: ring and cursor lookup
  logic [ROW_W-1:0]      slot_base;
  logic [ROW_W-1:0]      slot_last;
  logic [POSITION_W-1:0] slot_head;
  logic                  slot_head_last;
  logic [POSITION_W-1:0] slot_tail;
  logic                  slot_tail_last;
  logic [COUNT_W-1:0]    slot_span;
  logic [ROW_W-1:0]      walk_row;
  logic [BANKS-1:0]      walk_valid;

  mrp_slice_rings u_rings (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (ring_cfg_valid),
    .cfg_ring       (ring_cfg_ring),
    .cfg_base       (ring_cfg_base),
    .cfg_rows       (ring_cfg_rows),
    .slot_ring      (in_ring_select),
    .slot_base      (slot_base),
    .slot_last      (slot_last),
    .slot_head      (slot_head),
    .slot_head_last (slot_head_last),
    .slot_tail      (slot_tail),
    .slot_tail_last (slot_tail_last),
    .slot_span      (slot_span),
    .append         (in_append),
    .move_write     (in_move_write),
    .retire         (retire_late),
    .retire_ring    (retire_late_ring),
    .walk_row       (walk_row),
    .walk_valid     (walk_valid),
    .room_full      (room_full),
    .room_move      (room_move)
  );

  logic [POSITION_W-1:0] cursor_position;
  logic                  cursor_last;
  logic [COUNT_W-1:0]    cursor_remaining;
  logic [SEQ_W-1:0]      cursor_bound;
  logic [POSITION_W-1:0] position;
  logic                  position_last;
  logic [COUNT_W-1:0]    remaining;

  always_comb begin
    if (in_next) begin
      position = cursor_position;
      position_last = cursor_last;
    end else if (in_append_kind || in_move_write_kind) begin
      position = slot_tail;
      position_last = slot_tail_last;
    end else begin
      position = slot_head;
      position_last = slot_head_last;
    end
  end

  assign remaining = in_first ? slot_span : cursor_remaining;

  // cycle 5: row of each SRAM, positions in range
  logic [ROW_W-1:0]             position_row;
  logic [BANK_W-1:0]            position_bank;
  logic [ROW_W-1:0]             row_after;
  logic                         row_after_last;
  logic [BANKS-1:0][ROW_W-1:0]  bank_row;
  logic [BANKS-1:0]             in_range;
  logic [BANKS-1:0]             bank_hit;
  logic                         more;
  logic [COUNT_W-1:0]           remaining_next;

  assign position_row = position[POSITION_W-1:BANK_W];
  assign position_bank = position[BANK_W-1:0];
  assign row_after = position_last ? slot_base : position_row + 1'b1;
  assign row_after_last = row_after == slot_last;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_row[b] = (BANK_W'(b) >= position_bank) ? position_row : row_after;
      in_range[b] = (remaining[COUNT_W-1:BANK_W] != '0)
                  | (remaining[BANK_W-1:0] > BANK_W'(BANK_W'(b) - position_bank));
      bank_hit[b] = position_bank == BANK_W'(b);
    end
  end

  assign more = remaining > COUNT_W'(BANKS);
  assign remaining_next = (remaining[COUNT_W-1:BANK_W] != '0) ? remaining - COUNT_W'(BANKS) : '0;

  // cycle 5: SRAM access
  logic [ENTRY_W-1:0]              hold_data;
  logic [ENTRY_W-1:0]              append_entry;
  logic [ENTRY_W-1:0]              sram_write_data;
  logic [BANKS-1:0]                sram_enable;
  logic [BANKS-1:0]                sram_write;
  logic [ENTRY_W-1:0]              read_data [BANKS];
  logic                            one_bank;

  always_comb begin
    append_entry = '0;
    append_entry[ENTRY_KEY_LSB +: KEY_W] = in_key;
    append_entry[ENTRY_WILD_LSB +: WILD_W] = in_wild;
    append_entry[ENTRY_LIST_BIT] = in_ring[0];
    append_entry[ENTRY_TENANT_LSB +: TENANT_W] = in_ring[RING_W-1:1];
    append_entry[ENTRY_SEQ_LSB +: SEQ_W] = in_seq;
    append_entry[ENTRY_HANDLE_LSB +: HANDLE_W] = in_handle;
  end

  assign sram_write_data = in_move_write_kind ? hold_data : append_entry;
  assign one_bank = in_append | in_move_read | in_move_write;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sram_enable[b] = (in_search & in_range[b]) | (one_bank & bank_hit[b]);
      sram_write[b] = (in_append | in_move_write) & bank_hit[b];
    end
  end

  mrp_sram u_sram0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (bank_row[0]),
    .write_data (sram_write_data),
    .read_data  (read_data[0])
  );

  mrp_sram u_sram1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (bank_row[1]),
    .write_data (sram_write_data),
    .read_data  (read_data[1])
  );

  mrp_sram u_sram2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (bank_row[2]),
    .write_data (sram_write_data),
    .read_data  (read_data[2])
  );

  mrp_sram u_sram3 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (bank_row[3]),
    .write_data (sram_write_data),
    .read_data  (read_data[3])
  );

  // valid bits
  logic [BANKS-1:0][ROW_W-1:0] compare_row;
  logic [BANKS-1:0]            bank_valid;

  mrp_slice_valid u_valid (
    .clk          (clk),
    .retire       (retire_here),
    .retire_index (verdict_index),
    .set          (in_append | in_move_write),
    .set_index    (position),
    .bank_row     (compare_row),
    .bank_valid   (bank_valid),
    .walk_row     (walk_row),
    .walk_valid   (walk_valid)
  );

  // search contexts
  logic                            compare_search;
  logic [KEY_W-1:0]                compare_key;
  logic [1:0][SEQ_W-1:0]           compare_best_seq;
  logic [WILD_W-1:0]               compare_wild;
  logic [CONTEXT_W-1:0]            compare_context;
  logic [CONTEXT_W-1:0]            pick_context;
  logic                            pick_search;
  logic [1:0]                      best_hit;
  logic                            best_excess;
  logic [1:0][SEQ_W-1:0]           best_seq;
  logic [1:0][HANDLE_W-1:0]        best_handle;
  logic [1:0][INDEX_W-1:0]         best_index;
  logic [1:0]                      pick_hit;
  logic                            pick_excess;
  logic [1:0][SEQ_W-1:0]           pick_seq;
  logic [1:0][HANDLE_W-1:0]        pick_handle;
  logic [1:0][INDEX_W-1:0]         pick_index;

  mrp_slice_contexts u_contexts (
    .clk                   (clk),
    .scan_en               (scan_en),
    .slot_select           (in_context_select),
    .descriptor_write      (in_search & in_first),
    .descriptor_key        (in_key),
    .descriptor_wild       (in_wild),
    .descriptor_bound      (in_seq),
    .cursor_write          (in_search),
    .cursor_position_next  ({row_after, position_bank}),
    .cursor_last_next      (row_after_last),
    .cursor_remaining_next (remaining_next),
    .cursor_position       (cursor_position),
    .cursor_last           (cursor_last),
    .cursor_remaining      (cursor_remaining),
    .cursor_bound          (cursor_bound),
    .compare_search        (compare_search),
    .compare_key           (compare_key),
    .compare_best_seq      (compare_best_seq),
    .compare_wild          (compare_wild),
    .best_write            (pick_search),
    .best_hit_next         (pick_hit),
    .best_excess_next      (pick_excess),
    .best_seq_next         (pick_seq),
    .best_handle_next      (pick_handle),
    .best_index_next       (pick_index),
    .best_hit              (best_hit),
    .best_excess           (best_excess),
    .best_seq              (best_seq),
    .best_handle           (best_handle),
    .best_index            (best_index)
  );

  // cycle 5 to 6
  logic                 compare_move_read;
  logic                 compare_first;
  logic [RING_W-1:0]    compare_ring;
  logic                 compare_more;
  logic [BANKS-1:0]     compare_in_range;
  logic [BANK_W-1:0]    hold_bank;
  logic [SEQ_W-1:0]     compare_bound;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_search <= 1'b0;
      compare_move_read <= 1'b0;
    end else begin
      compare_search <= in_search;
      compare_move_read <= in_move_read;
    end
  end

  always_ff @(posedge clk) begin
    compare_first <= in_first;
    compare_context <= in_context;
    compare_ring <= in_ring;
    compare_more <= more;
    compare_in_range <= in_range;
    compare_row <= bank_row;
    compare_bound <= in_first ? in_seq : cursor_bound;
  end

  always_ff @(posedge clk) begin
    if (in_move_read) begin
      hold_bank <= position_bank;
    end
  end

  // cycle 6: compare the four entries
  //
  // The age check sits here with the key compare, because the oldest-two
  // pick in cycle 7 has no room left for a 24-bit subtraction.
  logic [BANKS-1:0] live;
  logic [BANKS-1:0] hit;
  logic [BANKS-1:0] stale;

  always_comb begin
    logic [KEY_W-1:0]  entry_key;
    logic [WILD_W-1:0] wild;
    logic [SEQ_W-1:0]  age;
    logic              ring_hit;
    logic              context_hit;
    logic              source_hit;
    logic              tag_hit;
    logic              young;
    for (int b = 0; b < BANKS; b++) begin
      entry_key = read_data[b][ENTRY_KEY_LSB +: KEY_W];
      wild = compare_ring[0] ? compare_wild : read_data[b][ENTRY_WILD_LSB +: WILD_W];
      age = compare_bound - read_data[b][ENTRY_SEQ_LSB +: SEQ_W];
      ring_hit = {read_data[b][ENTRY_TENANT_LSB +: TENANT_W], read_data[b][ENTRY_LIST_BIT]} == compare_ring;
      context_hit = entry_key[KEY_W-1 -: CONTEXT_KEY_W] == compare_key[KEY_W-1 -: CONTEXT_KEY_W];
      source_hit = (entry_key[TAG_W +: SOURCE_W] == compare_key[TAG_W +: SOURCE_W])
                 | wild[WILD_ANY_SOURCE];
      tag_hit = (entry_key[TAG_W-1:0] == compare_key[TAG_W-1:0]) | wild[WILD_ANY_TAG];
      young = age < SEQ_W'(STALE_AGE);
      live[b] = compare_search & compare_in_range[b] & bank_valid[b] & ring_hit;
      hit[b] = live[b] & context_hit & source_hit & tag_hit & young & (age != '0);
      stale[b] = live[b] & ~young;
    end
  end

  // cycle 6: move read into the holding register
  logic hold_clk;

  mrp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (compare_move_read),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= read_data[hold_bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_live <= 1'b0;
    end else if (compare_move_read) begin
      hold_live <= bank_valid[hold_bank];
    end
  end

  // cycle 6 to 7
  logic                            pick_first;
  logic                            pick_more;
  logic [BANKS-1:0]                pick_entry_hit;
  logic [BANKS-1:0][SEQ_W-1:0]     pick_entry_seq;
  logic [BANKS-1:0][HANDLE_W-1:0]  pick_entry_handle;
  logic [BANKS-1:0][INDEX_W-1:0]   pick_entry_index;
  logic                            pick_stale;
  logic                            entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_search <= 1'b0;
    end else begin
      pick_search <= compare_search;
    end
  end

  always_ff @(posedge clk) begin
    pick_first <= compare_first;
    pick_context <= compare_context;
    pick_more <= compare_more;
    pick_entry_hit <= hit;
    pick_stale <= stale != '0;
  end

  mrp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (compare_search),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      pick_entry_seq[b] <= read_data[b][ENTRY_SEQ_LSB +: SEQ_W];
      pick_entry_handle[b] <= read_data[b][ENTRY_HANDLE_LSB +: HANDLE_W];
      pick_entry_index[b] <= {compare_row[b], BANK_W'(b)};
    end
  end

  // cycles 6 and 7: oldest two
  logic [BANKS-1:0][SEQ_W-1:0] compare_seq;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      compare_seq[b] = read_data[b][ENTRY_SEQ_LSB +: SEQ_W];
    end
  end

  mrp_slice_pick u_pick (
    .clk            (clk),
    .order_best_seq (compare_best_seq),
    .order_seq      (compare_seq),
    .first          (pick_first),
    .best_hit       (best_hit),
    .best_excess    (best_excess),
    .best_seq       (best_seq),
    .best_handle    (best_handle),
    .best_index     (best_index),
    .hit            (pick_entry_hit),
    .seq            (pick_entry_seq),
    .handle         (pick_entry_handle),
    .index          (pick_entry_index),
    .pick_hit       (pick_hit),
    .pick_excess    (pick_excess),
    .pick_seq       (pick_seq),
    .pick_handle    (pick_handle),
    .pick_index     (pick_index)
  );

  // report
  logic report_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_hit <= '0;
      rpt_excess <= 1'b0;
      rpt_more <= 1'b0;
      rpt_stale <= 1'b0;
    end else begin
      rpt_valid <= pick_search;
      if (pick_search) begin
        rpt_hit <= pick_hit;
        rpt_excess <= pick_excess;
        rpt_more <= pick_more;
        rpt_stale <= pick_stale;
      end
    end
  end

  mrp_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (pick_search),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    rpt_context <= pick_context;
    rpt_seq <= pick_seq;
    rpt_handle <= pick_handle;
    rpt_index <= pick_index;
  end

  // Chains are stitched in layout.
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = '0;

endmodule
