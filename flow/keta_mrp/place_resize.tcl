# Keta-MRP top after global placement, before repair

set ::top_flow [file dirname [file normalize [info script]]]
source [file join $::top_flow merge_gap.tcl]
source [file join $::top_flow strip_buffers.tcl]
source [file join $::top_flow wire_length.tcl]
