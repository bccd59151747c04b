// Valid bits of the slice's 1,024 entries, indexed by row * 4 + SRAM
module mrp_slice_valid
  import mrp_pkg::*;
(
  input  logic                        clk,

  // retire from the verdict
  input  logic                        retire,
  input  logic [INDEX_W-1:0]          retire_index,

  // tail written by an append or a move
  input  logic                        set,
  input  logic [INDEX_W-1:0]          set_index,

  // one bit per SRAM, each at its own row
  input  logic [BANKS-1:0][ROW_W-1:0] bank_row,
  output logic [BANKS-1:0]            bank_valid,

  // four bits of one row
  input  logic [ROW_W-1:0]            walk_row,
  output logic [BANKS-1:0]            walk_valid
);

  localparam int HIGH_W = 4;
  localparam int GROUPS = 1 << HIGH_W;
  localparam int LOW_W = INDEX_W - HIGH_W;
  localparam int LOWS = 1 << LOW_W;

  // four row bits to sixteen lines
  function automatic logic [GROUPS-1:0] decode_four(logic [HIGH_W-1:0] bits);
    logic [GROUPS-1:0] lines;
    for (int g = 0; g < GROUPS; g++) begin
      lines[g] = bits == HIGH_W'(g);
    end
    return lines;
  endfunction

  // lower four row bits and the SRAM number, with the enable
  function automatic logic [LOWS-1:0] decode_low(logic enable, logic [LOW_W-1:0] low);
    logic [LOWS-1:0] lines;
    for (int l = 0; l < LOWS; l++) begin
      lines[l] = enable & (low == LOW_W'(l));
    end
    return lines;
  endfunction

  logic [ENTRIES-1:0] valid;

  logic [GROUPS-1:0]  retire_high;
  logic [LOWS-1:0]    retire_low;
  logic [GROUPS-1:0]  set_high;
  logic [LOWS-1:0]    set_low;

  // Retire index arrives late from across the die, so the slice match only
  // enters the short low decode and never the per-bit gate.
  assign retire_high = decode_four(retire_index[INDEX_W-1 -: HIGH_W]);
  assign retire_low = decode_low(retire, retire_index[LOW_W-1:0]);
  assign set_high = decode_four(set_index[INDEX_W-1 -: HIGH_W]);
  assign set_low = decode_low(set, set_index[LOW_W-1:0]);

  // No reset and no clear of a moved head: a position outside every ring's
  // span is never read, and a position enters a span only through a write
  // that sets its bit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      valid[i] <= (set_high[i / LOWS] & set_low[i % LOWS])
                | (valid[i] & ~(retire_high[i / LOWS] & retire_low[i % LOWS]));
    end
  end

  // Reads are AND-OR trees over predecoded row halves, which map to far fewer
  // cells than a 256-way multiplexer tree in this library.
  function automatic logic read_bit(
    logic [ENTRIES-1:0]  bits,
    logic [ROW_W-1:0]    row,
    logic [BANK_W-1:0]   bank
  );
    logic [GROUPS-1:0] high;
    logic [GROUPS-1:0] low;
    logic [GROUPS-1:0] group;
    logic [GROUPS-1:0] column;
    high = decode_four(row[ROW_W-1 -: HIGH_W]);
    low = decode_four(row[HIGH_W-1:0]);
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < GROUPS; l++) begin
        column[l] = bits[(g * GROUPS + l) * BANKS + int'(bank)];
      end
      group[g] = |(column & low);
    end
    return |(group & high);
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = read_bit(valid, bank_row[b], BANK_W'(b));
      walk_valid[b] = read_bit(valid, walk_row, BANK_W'(b));
    end
  end

endmodule
