# Keta-MRP top scan chains stitched again by leaf clock net, once the tree is built

source [file join [file dirname [info script]] ../lib/scan.tcl]

# The chains from placement cross leaf nets at almost every link, and the
# two clock paths of such a link part under the derates. After the tree of
# top-route-2, 9,700 of the 10,130 hold buffers sat on scan inputs. Here a
# chain walks every flop of one leaf net before the next, which leaves at
# most one link a leaf net to repair.

set domains [scan_flops_by_clock {clk apb_clk}]
set core_flops [dict get $domains clk]
set register_flops [dict get $domains apb_clk]

# Groups of a part in bands 10 um high, snaking east and west, each group's
# flops nearest first from the last flop of the group before.
proc order_groups {groups x y} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach group $groups {
    lassign $group group_x group_y
    set row [expr {int($group_y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$group_x : $group_x}] $group]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set flops [nearest_first [lindex $entry 2 2] $x $y]
    lassign [instance_center [lindex $flops end]] x y
    lappend order {*}$flops
  }
  return $order
}

proc pin_position {port_name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Chains 16 to 19 take the core's leaf nets in four bands of equal count from
# the south edge, where their pins are. Chain 20 takes the APB domain.
set old_nets {}
set chain 16
foreach part [split_groups [leaf_net_groups $core_flops] 4 1] {
  set flops [order_groups $part {*}[pin_position "scan_in\[$chain\]"]]
  lappend old_nets {*}[restitch_chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]"]
  puts "Scan chain $chain restitched: [llength $flops] flops on [llength $part] leaf nets"
  incr chain
}
set groups [leaf_net_groups $register_flops]
set flops [order_groups $groups {*}[pin_position "scan_in\[20\]"]]
lappend old_nets {*}[restitch_chain $flops "scan_in\[20\]" "scan_out\[20\]"]
puts "Scan chain 20 restitched: [llength $flops] flops on [llength $groups] leaf nets"

puts "Scan restitch removed [remove_dead_buffers $old_nets] buffers of the old links"
