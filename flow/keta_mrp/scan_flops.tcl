# Keta-MRP top scan flops in place of plain flops, before the slices are placed

source [file join [file dirname [info script]] ../lib/scan.tcl]

puts "Scan flops swapped: [swap_scan_flops scan_en]"
