# Slang keeps the slice's local parameters on its boxed instances. The
# netlist must carry none, because the slice is read from its abstract.
set boxed [tee -q -s result.string dump t:mrp_slice]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $boxed] {
  setparam -unset $name t:mrp_slice
}
