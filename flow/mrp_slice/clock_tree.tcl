# Before the clock tree: wire model and SRAM clock pins

# The platform models clock wires at M2's resistance, and the tree is routed
# on M4 to M6.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the flops around them. Their clock pins leave the net here
# and join the register tree once it is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    [$inst findITerm clk] disconnect
  }
}
