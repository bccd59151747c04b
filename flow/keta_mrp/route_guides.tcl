# Keta-MRP top: nets of two or more pins that have no global route guide.
# The detailed router routes from the guides, so a repair round's route
# must not start with any (route_repair.tcl, route_repair_drt.tcl).
proc unguided_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {![llength [$net getGuides]]} {
      lappend names [$net getName]
    }
  }
  return $names
}
