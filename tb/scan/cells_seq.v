// ASAP7 sequential cells for Verilator, written from the Liberty functions
//
// The release of Verilator on this machine (5.046) evaluates the kit's
// sequential UDP tables like blocking logic, so a whole chain of the kit's
// SDFH models shifts through in one clock edge. These models use
// non-blocking assignments instead. The combinational cells and the plain
// DFFHQN flops (the platform's dff.v) are taken from the kit.
`timescale 1ns/1ps

`define ASAP7_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= SE ? ~SI : ~D; \
endmodule

`define ASAP7_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg open; \
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`ASAP7_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`ASAP7_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`ASAP7_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`ASAP7_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// reset synchronizer flop, SETN over RESETN as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
