# Netlist of one level from its database, for flat timing ahead of sign-off

set database $::env(FLAT_DB)
set netlist $::env(FLAT_NETLIST)
if {![file readable $database]} {
  error "write_netlist: no database at $database"
}

read_db $database
write_verilog $netlist
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances of [[ord::get_db_block] getName] to $netlist"

