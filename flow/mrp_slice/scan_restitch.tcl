# Scan chains stitched again once the tree is built, one leaf clock net at a time

source [file join [file dirname [info script]] ../lib/scan.tcl]

# The chains from placement cross leaf nets at almost every link. A link
# between two leaf nets reads about 10 ps worse in hold than one within a
# net, since the derates part the two clock paths, so nearly every such
# link needed hold buffers (4,200 of them at FF). Here a chain walks every
# flop of one leaf net before the next, which leaves at most one link to
# repair for each of the 800 leaf nets.

set block [ord::get_db_block]
set groups [leaf_net_groups [scan_flops]]
puts "Scan flops on [llength $groups] leaf clock nets"

# Chain 0 takes the western groups and chain 1 the eastern ones. Each walks
# four columns of groups, down the first and up the next, from the pins on
# the north edge and back to them.
set old_nets {}
foreach half [split_groups $groups 2] index {0 1} {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set pin_box [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]

  set flops {}
  set column_index 0
  foreach column [split_groups $half 4] {
    set direction [expr {$column_index % 2 ? "-increasing" : "-decreasing"}]
    foreach group [lsort -real $direction -index 1 $column] {
      set ordered [nearest_first [lindex $group 2] $x $y]
      lassign [instance_center [lindex $ordered end]] x y
      lappend flops {*}$ordered
    }
    incr column_index
  }

  lappend old_nets {*}[restitch_chain $flops $scan_in $scan_out]
  puts "Scan chain $index restitched: [llength $flops] flops"
}

puts "Scan restitch removed [remove_dead_buffers $old_nets] buffers of the old links"
