# Keta-MRP top scan chains, stitched by placed location

source [file join [file dirname [info script]] ../lib/scan.tcl]

# Snake over bands 10 um high, so that neighbours in a chain are neighbours
# on the die.
proc order_by_bands {flops} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign [instance_center $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# scan flops by clock domain
set domains [scan_flops_by_clock {clk apb_clk}]
set core_flops [dict get $domains clk]
set register_flops [dict get $domains apb_clk]

# Chains 16 to 19 take the core flops in four bands of equal count from the
# south edge, where their pins are. Chain 20 takes the APB domain.
set core_flops [lmap entry [lsort -integer -index 0 [lmap flop $core_flops {
  list [lindex [instance_center $flop] 1] $flop
}]] { lindex $entry 1 }]
set count [llength $core_flops]
for {set chain 0} {$chain < 4} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
  set index [expr {16 + $chain}]
  set length [stitch_chain [order_by_bands $band] "scan_in\[$index\]" "scan_out\[$index\]"]
  puts "Scan chain $index: $length flops"
}
set length [stitch_chain [order_by_bands $register_flops] "scan_in\[20\]" "scan_out\[20\]"]
puts "Scan chain 20: $length flops"
