// fakeram_256x128 for Icarus, which cannot read the kit's model
//
// It behaves as the kit's model does, with two changes: a write overwrites
// the word (the kit's model ORs new data into it, as tb/tb.mk notes), and
// there is no specify block.
`timescale 1ns/1ps

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer word;

  // An unknown write enable or address corrupts the whole array, and a
  // cycle without ce_in leaves the read data unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 128'bx;
        rd_out <= 128'bx;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
