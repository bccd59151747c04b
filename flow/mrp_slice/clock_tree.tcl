# Before the clock tree: wire model, clock gates and SRAM clock pins

# The platform models clock wires at M2's resistance, and the tree is routed
# on M4 to M6.
set_wire_rc -clock -layer M5

# The RTL's clock gates are RVT, while the tree is built of LVT buffers. At
# SS an RVT gate is so much slower that the 256 flops behind the entry gate
# came 53 ps after the free-running flops, against 4 ps at FF. In the tree's
# flavor, gated branches keep their offset at every corner.
#
# The placer leaves a gate where its enable logic and the clock pin pull it,
# up to 20 um from its flops. Each gate moves to the middle of its flops, and
# the legalizer after the tree finds it a site. A gate of at most
# small_branch flops (128 ring gates of 11 flops each) drives them itself,
# and the tree builder skips its net. Built by the tree builder, those
# branches took about five buffers and three dummy loads each, which packed
# the ring table to 80% and held detailed routing there for hours. An ICGx2
# left 121 ps of clock slew at TT against 60, and an ICGx5 still left 62 ps
# on 17 flops, so the larger branches keep their trees.
#
# The ring gates are ICGx8DC. As ICGx5 their flops, spread over up to 58 um,
# saw up to 62 ps at TT after global routing and 68 ps after detailed
# routing. The x8 gate has 40% less output transition at that load, for
# 1.4 um more width and 6.2 fF on its clock pin in place of 2.3 fF.
source [file join [file dirname [info script]] ../lib/nets.tcl]
set small_branch 11
set block [ord::get_db_block]
set gates 0
set small 0
set skipped {}
foreach inst [$block getInsts] {
  if {![string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [net_loads [[$inst findITerm GCLK] getNet]]
  if {![llength $loads]} {
    error "clock_tree: [$inst getName] drives nothing"
  }
  set sx 0
  set sy 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $loads]
  $inst setLocation [expr {$sx / $n}] [expr {$sy / $n}]
  if {$n <= $small_branch} {
    $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
    lappend skipped [get_full_name [get_nets -of_objects [get_pins "[$inst getName]/GCLK"]]]
    incr small
  } else {
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
  }
  incr gates
}
set_cts_config -skip_nets $skipped
if {[llength [cts::get_skip_nets]] != $small} {
  error "clock_tree: [llength [cts::get_skip_nets]] of $small gated nets skipped"
}
puts "Clock gates in LVT at their flops: $gates, of which $small drive their flops unbuffered"

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the flops around them. Their clock pins leave the net here
# and join the register tree once it is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    [$inst findITerm clk] disconnect
  }
}
