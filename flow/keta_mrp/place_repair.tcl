# Keta-MRP top after placement buffering: setup repair on ideal clocks

# The final merge's compare and select run the height of the column, and
# without repair here the placed top read -418.8 ps (top-route-9). The new
# cells are legalized with the rest in detailed placement.
estimate_parasitics -placement

# A clock gate's clock pin sits above its gated branch in the tree, about
# 240 ps ahead of the registers' mean (top-route-16), so its enable has that
# much less time than ideal clocks give it. After the tree, setup repair
# ended at -142.5 ps on such enables (top-route-15). With TOP_GATE_LATENCY
# above 0, the gates' clock pins are given that latency here, and the
# registers', which would inherit it, none, for this repair only. At 240 ps
# the tree stage before its own repair gained 83 ns of TNS and 35 ps of WNS,
# but this repair then left register paths at -142.2 ps instead of -23.0 ps
# (top-route-18). Since the clock gates are split to one level of tree
# (clock_gates.tcl), a gate's clock pin stands about 80 ps ahead, and with
# that latency the repair met every path (top-place-23).
set gate_latency [expr {[info exists ::env(TOP_GATE_LATENCY)] ? $::env(TOP_GATE_LATENCY) : 0}]
if {$gate_latency > 0} {
  set gate_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]
  set register_clock_pins [all_registers -clock_pins]
  utl::info FLW 47 "[llength $gate_clock_pins] clock gates $gate_latency ps ahead of [llength $register_clock_pins] registers for this repair"
  set_clock_latency -$gate_latency $gate_clock_pins
  set_clock_latency 0 $register_clock_pins
}
repair_timing_helper -setup
if {$gate_latency > 0} {
  unset_clock_latency $gate_clock_pins
  unset_clock_latency $register_clock_pins
}
