# Keta-MRP top: the wires of the nets on pins that the detailed router of a
# repair round found without an access point (DRT-1231) are destroyed in the
# round's database, so that the next route of the round routes them too.
# TOP_UNWIRE_PINS lists the pins as instance/terminal; a name that matches
# no pin stops the step.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repair_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set unwired 0
# The router prints a name as the database holds it, brackets escaped or not,
# so the list is split at spaces and not read as a Tcl list.
foreach name [split [string trim $::env(TOP_UNWIRE_PINS)] " "] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {"\\" ""} $name]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 65 "no pin $name in the round's database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 66 "pin $name has no net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
  puts "Unwired [$net getName] for its pin $name"
}
puts "Nets unwired: $unwired"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair_grt.odb
