# Scan flops in place of plain flops, right after synthesis

source [file join [file dirname [info script]] ../lib/scan.tcl]

puts "Scan flops swapped: [swap_scan_flops scan_en]"
