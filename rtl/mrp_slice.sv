// Match slice: 1,024 entries in four SRAMs, 32 rings, search contexts.
// PORT LIST IS FIXED; the body is written against doc/interface.rst.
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

endmodule
