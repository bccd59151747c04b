// Stage 3 and the slot records that follow each slot to its verdict. Stage 3
// reads the request from its place and the list's counts, drives the slot
// launch flops and the spill streamer, and marks a first search slot that has
// an older search slot of its list among the seven granted before it. A squash
// clears the live bit of every younger search slot of the list in flight.
module mrp_slot_pipeline
  import mrp_pkg::*;
#(
  parameter int PLACE_W = 5
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // grant record
  input  logic                          record_valid,
  input  logic [2:0]                    record_kind,
  input  logic [TENANT_W-1:0]           record_tenant,
  input  logic                          record_list,
  input  logic [PLACE_W-1:0]            record_place,
  input  logic [CONTEXT_W-1:0]          record_context,
  input  logic                          record_reissue,
  input  logic [SLICE_W-1:0]            record_slice,

  // place contents
  input  logic [OPCODE_W-1:0]           place_opcode,
  input  logic [KEY_W-1:0]              place_key,
  input  logic [WILD_W-1:0]             place_wild,
  input  logic [HANDLE_W-1:0]           place_handle,
  input  logic [SEQ_W-1:0]              place_bound,
  input  logic                          place_spilled,

  // counts of the list and tenant
  input  logic [SEQ_W-1:0]              list_count,
  input  logic [SEQ_W-1:0]              spill_count,
  input  logic                          spilling,

  // bound of a first grant
  output logic                          bound_write,
  output logic [SEQ_W-1:0]              bound_value,
  output logic                          bound_spilled,

  // spilled append
  output logic                          spill_push,
  output logic [SPILL_W-1:0]            spill_word,

  // squash
  input  logic                          squash_now,
  input  logic [RING_W-1:0]             squash_ring,

  // slot launch flops
  output logic                          slot_valid,
  output logic [2:0]                    slot_kind,
  output logic [CONTEXT_W-1:0]          slot_context,
  output logic [RING_W-1:0]             slot_ring,
  output logic [SLICE_W-1:0]            slot_target,
  output logic [KEY_W-1:0]              slot_key,
  output logic [WILD_W-1:0]             slot_wild,
  output logic [SEQ_W-1:0]              slot_seq,
  output logic [HANDLE_W-1:0]           slot_handle,

  // stage 5, 9 and 10 views
  output logic [RING_W-1:0]             claim_ring,
  output logic [CONTEXT_W-1:0]          strip_context,
  output logic                          strip_search,
  output logic [RING_W-1:0]             land_ring,
  output logic [RING_W-1:0]             merge_ring,
  output logic                          merge_search,

  // stage 11 record
  output logic                          verdict_valid,
  output logic                          verdict_live,
  output logic [2:0]                    verdict_kind,
  output logic [TENANT_W-1:0]           verdict_tenant,
  output logic                          verdict_list,
  output logic [PLACE_W-1:0]            verdict_place,
  output logic [CONTEXT_W-1:0]          verdict_context,
  output logic                          verdict_older,
  output logic                          verdict_newer,
  output logic                          verdict_spilled,
  output logic [RESULT_SEQ_W-1:0]       verdict_seq
);

  localparam logic [2:0] KIND_SPILL = 3'd5;
  localparam int FIRST = 4;
  localparam int LAST = 11;

  // records of stages 4 to 11
  logic                    stage_valid [FIRST:LAST];
  logic                    stage_live [FIRST:LAST];
  logic [2:0]              stage_kind [FIRST:LAST];
  logic [TENANT_W-1:0]     stage_tenant [FIRST:LAST];
  logic                    stage_list [FIRST:LAST];
  logic [PLACE_W-1:0]      stage_place [FIRST:LAST];
  logic [CONTEXT_W-1:0]    stage_context [FIRST:LAST];
  logic                    stage_older [FIRST:LAST];
  logic                    stage_newer [FIRST:LAST];
  logic                    stage_spilled [FIRST:LAST];
  logic [RESULT_SEQ_W-1:0] stage_seq [FIRST:LAST];
  logic                    stage_search [FIRST:LAST];

  // The fields that only move along are one word a stage. Odd stages hold
  // theirs inverted: the kit's flops drive QN only, so a word moves on with
  // no inverter between stages, and stage 11 gives the verdict its fields
  // straight from QN.
  localparam int WORD_W = 3 + TENANT_W + 1 + PLACE_W + CONTEXT_W + 3 + RESULT_SEQ_W;

  logic [WORD_W-1:0]       stage_bits [FIRST:LAST];
  logic [WORD_W-1:0]       stage_word [FIRST:LAST];

  always_comb begin
    for (int k = FIRST; k <= LAST; k++) begin
      stage_word[k] = (k % 2 == 1) ? ~stage_bits[k] : stage_bits[k];
      {stage_kind[k], stage_tenant[k], stage_list[k], stage_place[k], stage_context[k],
       stage_older[k], stage_newer[k], stage_spilled[k], stage_seq[k]} = stage_word[k];
    end
  end

  always_comb begin
    for (int k = FIRST; k <= LAST; k++) begin
      stage_search[k] = stage_valid[k] && stage_live[k] && ((stage_kind[k] == SLOT_SEARCH_FIRST) || (stage_kind[k] == SLOT_SEARCH_NEXT));
    end
  end

  // stage 3
  logic [RING_W-1:0]       ring;
  logic                    search;
  logic                    first;
  logic                    older;
  logic                    killed;
  logic [SEQ_W-1:0]        append_seq;
  logic [SEQ_W-1:0]        spill_seq;
  logic [SEQ_W-1:0]        bound;
  logic                    spilled;
  logic                    slice_work;
  logic [WILD_W-1:0]       stored_wild;

  assign ring = {record_tenant, record_list};
  assign first = (record_kind == SLOT_SEARCH_FIRST);
  assign search = first || (record_kind == SLOT_SEARCH_NEXT);
  assign append_seq = list_count;
  assign spill_seq = spill_count;
  assign bound = record_reissue ? place_bound : list_count;
  assign spilled = (record_reissue || !first) ? place_spilled : spilling;

  // Retires of the seven search slots granted just before this one are not
  // yet visible to its compare. Only the winner record covers them, and it
  // does not reach a later slot of the same search.
  always_comb begin
    older = 1'b0;
    for (int k = FIRST; k <= FIRST + WINNER_SLOTS - 1; k++) begin
      if (stage_search[k] && ({stage_tenant[k], stage_list[k]} == ring)) begin
        older = 1'b1;
      end
    end
  end

  // A reissue reads up to the tail of its first slot, which may hold entries
  // appended after its bound. Their age wraps past the stale limit, so the
  // stale flag of such a search is not used.
  logic [SEARCH_CONTEXTS-1:0] context_newer;
  logic                       newer;

  assign newer = first ? (record_reissue && (list_count != place_bound)) : context_newer[record_context];

  always_ff @(posedge clk) begin
    if (record_valid && first) begin
      context_newer[record_context] <= newer;
    end
  end

  // a slot granted in the cycle of a squash is caught here one cycle later
  logic                    squash_late;
  logic [RING_W-1:0]       squash_late_ring_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_late <= 1'b0;
    end else begin
      squash_late <= squash_now;
    end
  end

  // stored inverted, so that it stays apart from its twin, the final merge's retire ring
  always_ff @(posedge clk) begin
    squash_late_ring_n <= ~squash_ring;
  end

  assign killed = search && ((squash_now && (squash_ring == ring)) || (squash_late && (~squash_late_ring_n == ring)));

  assign slice_work = (record_kind == SLOT_SEARCH_FIRST) || (record_kind == SLOT_SEARCH_NEXT) || (record_kind == SLOT_APPEND) || (record_kind == SLOT_MOVE_READ) || (record_kind == SLOT_MOVE_WRITE);

  // wildcards of the request, where the request has any
  always_comb begin
    case (place_opcode)
      OP_SEARCH_POSTED: stored_wild = '0;
      OP_SEARCH_UNEXPECTED: stored_wild = place_wild;
      OP_APPEND_POSTED: stored_wild = place_wild;
      OP_APPEND_UNEXPECTED: stored_wild = '0;
    endcase
  end

  // bound of a first grant
  assign bound_write = record_valid && first && !record_reissue;
  assign bound_value = list_count;
  assign bound_spilled = spilling;

  // spilled append
  assign spill_push = record_valid && (record_kind == KIND_SPILL);
  always_comb begin
    spill_word = '0;
    spill_word[ENTRY_KEY_LSB +: KEY_W] = place_key;
    spill_word[ENTRY_WILD_LSB +: WILD_W] = stored_wild;
    spill_word[ENTRY_LIST_BIT] = record_list;
    spill_word[ENTRY_TENANT_LSB +: TENANT_W] = record_tenant;
    spill_word[ENTRY_SEQ_LSB +: SEQ_W] = spill_seq;
    spill_word[ENTRY_HANDLE_LSB +: HANDLE_W] = place_handle;
    spill_word[ENTRY_SPARE_BIT] = 1'b0;
  end

  // slot launch flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= record_valid && slice_work && !killed;
    end
  end

  // The launch word is a gated bank stored inverted, so QN drives the slice
  // inputs directly and no bit needs a hold multiplexer.
  localparam int LAUNCH_W = 3 + CONTEXT_W + RING_W + SLICE_W + KEY_W + WILD_W + SEQ_W + HANDLE_W;

  logic                    launch_clk;
  logic [LAUNCH_W-1:0]     launch_n;

  mrp_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_n <= ~{record_kind, record_context, ring,
                  (record_kind == SLOT_APPEND) ? append_seq[SLICE_W-1:0] : record_slice,
                  place_key, stored_wild,
                  (record_kind == SLOT_APPEND) ? append_seq : bound,
                  place_handle};
  end

  assign {slot_kind, slot_context, slot_ring, slot_target, slot_key, slot_wild, slot_seq, slot_handle} = ~launch_n;

  // records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = FIRST; k <= LAST; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[FIRST] <= record_valid;
      for (int k = FIRST + 1; k <= LAST; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_live[FIRST] <= !killed;
    stage_bits[FIRST] <= {record_kind, record_tenant, record_list, record_place, record_context,
                          first && older, newer, spilled,
                          (record_kind == KIND_SPILL) ? spill_seq[RESULT_SEQ_W-1:0] : append_seq[RESULT_SEQ_W-1:0]};
    for (int k = FIRST + 1; k <= LAST; k++) begin
      stage_live[k] <= stage_live[k-1] && !(squash_now && stage_search[k-1] && ({stage_tenant[k-1], stage_list[k-1]} == squash_ring));
      stage_bits[k] <= (k % 2 == 1) ? ~stage_word[k-1] : stage_word[k-1];
    end
  end

  // The strips' search bit is a flop of its own, formed from stage 4 as the
  // record moves on, so the wire along the strips starts at a flop.
  logic                    strip_search_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_search_q <= 1'b0;
    end else begin
      strip_search_q <= stage_search[4] && !(squash_now && ({stage_tenant[4], stage_list[4]} == squash_ring));
    end
  end

  // views for the merge
  assign claim_ring = {stage_tenant[5], stage_list[5]};
  assign strip_context = stage_context[5];
  assign strip_search = strip_search_q;
  assign land_ring = {stage_tenant[9], stage_list[9]};
  assign merge_ring = {stage_tenant[10], stage_list[10]};
  assign merge_search = stage_search[10];

  assign verdict_valid = stage_valid[LAST];
  assign verdict_live = stage_live[LAST];
  assign verdict_kind = stage_kind[LAST];
  assign verdict_tenant = stage_tenant[LAST];
  assign verdict_list = stage_list[LAST];
  assign verdict_place = stage_place[LAST];
  assign verdict_context = stage_context[LAST];
  assign verdict_older = stage_older[LAST];
  assign verdict_newer = stage_newer[LAST];
  assign verdict_spilled = stage_spilled[LAST];
  assign verdict_seq = stage_seq[LAST];

endmodule
