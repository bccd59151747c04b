# Before the clock tree: wire model, clock gates and SRAM clock pins

# The platform models clock wires at M2's resistance, and the tree is routed
# on M4 to M6.
set_wire_rc -clock -layer M5

# The RTL's clock gates are RVT, while the tree is built of LVT buffers. At
# SS an RVT gate is so much slower that the 256 flops behind the entry gate
# came 53 ps after the free-running flops, against 4 ps at FF. In the tree's
# flavor, gated branches keep their offset at every corner.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
    incr gates
  }
}
puts "Clock gates in LVT: $gates"

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the flops around them. Their clock pins leave the net here
# and join the register tree once it is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    [$inst findITerm clk] disconnect
  }
}
