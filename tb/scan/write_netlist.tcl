# Scan chains and netlist of one placed or routed database

source [file join [file dirname [info script]] chains.tcl]

read_db $::env(SCAN_DB)
write_chains $::env(SCAN_CHAINS)

# Tap, filler and decap cells carry no signal.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
