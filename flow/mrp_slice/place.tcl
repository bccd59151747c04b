# After global placement: scan chains and the new cells' supplies

source [file join [file dirname [info script]] ../lib/scan.tcl]

# Chain 0 takes the western half of the flops and chain 1 the eastern half.
# Each walks four columns, so it starts and ends near the scan pins on the
# north edge.
foreach flops [split_by_x [scan_flops] 2] index {0 1} {
  set length [stitch_chain [order_by_columns $flops 4] "scan_in\[$index\]" "scan_out\[$index\]"]
  puts "Scan chain $index: $length flops"
}

# Timing-driven placement adds buffers that no stage connects to the grid.
global_connect
