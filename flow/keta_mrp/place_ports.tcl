# Keta-MRP top after global placement: port buffers, then scan chains

# The flow buffers ports just before global placement (left off by
# DONT_BUFFER_PORTS), and its buffers would join no group. With every cell
# of the core in a region, global placement then found no room for them
# (GPL-0301), and buffers made in an earlier hook are taken out again by
# the flow's buffer removal. They are made here, after global placement,
# and stand at their pins, as the flow's did. The scan chains are then
# stitched, as in the flow's order.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set before [llength [$block getInsts]]
buffer_ports
utl::info FLW 45 "[expr {[llength [$block getInsts]] - $before}] port buffers"

source [file join [file dirname [info script]] scan_chains.tcl]
