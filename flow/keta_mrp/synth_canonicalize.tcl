# Slang keeps the slice's local parameters on its boxed instances. The
# netlist must carry none, because the slice is read from its abstract.
set boxed [tee -q -s result.string dump t:mrp_slice]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $boxed] {
  setparam -unset $name t:mrp_slice
}

# Slang reads every unpacked array as a memory, which is mapped to flops
# here with its ports kept one word wide, so that each flop keeps the name of
# its element (handle_n[5]). Left to synthesis, the memory pass merges the
# ports of neighbouring words into wide ones and names the flops by row, so
# that handle_n[1] holds elements 4 to 7 and the rtl check pairs it with the
# wrong element.
yosys proc
memory -nowiden
