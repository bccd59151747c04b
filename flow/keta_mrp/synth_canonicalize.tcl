# Slang keeps the slice's local parameters on its boxed instances. The
# netlist must carry none, because the slice is read from its abstract.
set boxed [tee -q -s result.string dump t:mrp_slice]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $boxed] {
  setparam -unset $name t:mrp_slice
}

# Slang reads every unpacked array as a memory. They are mapped to flops here,
# word by word, so that each flop keeps the name of its element (handle_n[5]).
# Left to synthesis, the memory pass first merges the ports of neighbouring
# words into wide ones and then names the flops by row, so that handle_n[1]
# holds elements 4 to 7 and the rtl check pairs it with the wrong element.
memory_collect
memory_map
