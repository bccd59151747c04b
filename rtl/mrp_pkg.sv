// Keta-MRP sizes, codes and field layouts
package mrp_pkg;

  // sizes
  localparam int SLICES = 8;
  localparam int BANKS = 4;
  localparam int ROWS = 256;
  localparam int ENTRIES = BANKS * ROWS;
  localparam int TENANTS = 16;
  localparam int RINGS = 2 * TENANTS;
  localparam int SEARCH_CONTEXTS = 12;
  localparam int WAITING_PER_TENANT = 4;
  localparam int BUFFER_PLACES = 16;
  localparam int WINNER_SLOTS = 7;

  // widths
  localparam int SLICE_W = 3;
  localparam int BANK_W = 2;
  localparam int ROW_W = 8;
  localparam int INDEX_W = ROW_W + BANK_W;
  localparam int POSITION_W = 10;
  localparam int RING_ROWS_W = 9;
  localparam int TENANT_W = 4;
  localparam int RING_W = TENANT_W + 1;
  localparam int CONTEXT_W = 4;
  localparam int ID_W = 8;
  localparam int KEY_W = 64;
  localparam int WILD_W = 2;
  localparam int SEQ_W = 24;
  localparam int HANDLE_W = 32;
  localparam int STATUS_W = 3;
  localparam int OPCODE_W = 2;
  localparam int REQ_W = 112;
  localparam int RSP_W = 64;
  localparam int ENTRY_W = 128;
  localparam int SPILL_W = 128;
  localparam int RESULT_SEQ_W = 15;

  // sequence age at which an entry is flagged as too old to order
  localparam int STALE_AGE = 1 << 22;

  // request opcodes
  localparam logic [OPCODE_W-1:0] OP_SEARCH_POSTED = 2'd0;
  localparam logic [OPCODE_W-1:0] OP_SEARCH_UNEXPECTED = 2'd1;
  localparam logic [OPCODE_W-1:0] OP_APPEND_POSTED = 2'd2;
  localparam logic [OPCODE_W-1:0] OP_APPEND_UNEXPECTED = 2'd3;

  // result status
  localparam logic [STATUS_W-1:0] ST_HIT = 3'd0;
  localparam logic [STATUS_W-1:0] ST_MISS = 3'd1;
  localparam logic [STATUS_W-1:0] ST_MISS_SPILLED = 3'd2;
  localparam logic [STATUS_W-1:0] ST_APPENDED = 3'd3;
  localparam logic [STATUS_W-1:0] ST_SPILLED = 3'd4;
  localparam logic [STATUS_W-1:0] ST_BUSY = 3'd5;
  localparam logic [STATUS_W-1:0] ST_ERROR = 3'd6;

  // slot kinds on the slot bus
  localparam logic [2:0] SLOT_SEARCH_FIRST = 3'd0;
  localparam logic [2:0] SLOT_SEARCH_NEXT = 3'd1;
  localparam logic [2:0] SLOT_APPEND = 3'd2;
  localparam logic [2:0] SLOT_MOVE_READ = 3'd3;
  localparam logic [2:0] SLOT_MOVE_WRITE = 3'd4;

  // list numbers
  localparam logic LIST_POSTED = 1'b0;
  localparam logic LIST_UNEXPECTED = 1'b1;

  // request word, most significant field first
  localparam int REQ_OPCODE_LSB = 110;
  localparam int REQ_TENANT_LSB = 106;
  localparam int REQ_ID_LSB = 98;
  localparam int REQ_KEY_LSB = 34;
  localparam int REQ_WILD_LSB = 32;
  localparam int REQ_HANDLE_LSB = 0;

  // result word, most significant field first
  localparam int RSP_ID_LSB = 56;
  localparam int RSP_STATUS_LSB = 53;
  localparam int RSP_TENANT_LSB = 49;
  localparam int RSP_OPCODE_LSB = 47;
  localparam int RSP_HANDLE_LSB = 15;
  localparam int RSP_SEQ_LSB = 0;

  // entry word in the SRAM and on the spill stream
  localparam int ENTRY_KEY_LSB = 64;
  localparam int ENTRY_WILD_LSB = 62;
  localparam int ENTRY_LIST_BIT = 61;
  localparam int ENTRY_TENANT_LSB = 57;
  localparam int ENTRY_SEQ_LSB = 33;
  localparam int ENTRY_HANDLE_LSB = 1;
  localparam int ENTRY_SPARE_BIT = 0;

  // wildcard bits
  localparam int WILD_ANY_TAG = 0;
  localparam int WILD_ANY_SOURCE = 1;

endpackage
