# Netlist with one chain broken on purpose, for the scan bench's bad cases

source [file join [file dirname [info script]] chains.tcl]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc flop_at {stages position} {
  set stage [lindex $stages [expr {$position - 1}]]
  if {[lindex $stage 0] ne "flop"} {
    error "bad_netlist: stage $position is not a flop"
  }
  return [[ord::get_db_block] findInst [lindex $stage 1]]
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

switch $::env(SCAN_BAD) {
  bypass {
    # Flop 1000 of chain 1 is left out: its successor takes its scan input.
    set stages [trace_chain "scan_in\[1\]"]
    set skipped [flop_at $stages 1000]
    set next [flop_at $stages 1001]
    reconnect $next SI [[$skipped findITerm SI] getNet]
    puts "Bypassed [$skipped getName] on chain 1"
  }
  swap {
    # Flops 500 and 1500 of chain 0 trade places. Length and inversions
    # stay as they were, so only the flop taps can tell.
    set stages [trace_chain "scan_in\[0\]"]
    set first [flop_at $stages 500]
    set second [flop_at $stages 1500]
    set first_next [flop_at $stages 501]
    set second_next [flop_at $stages 1501]
    set first_in [[$first findITerm SI] getNet]
    set second_in [[$second findITerm SI] getNet]
    reconnect $first SI $second_in
    reconnect $second SI $first_in
    reconnect $first_next SI [[$second findITerm QN] getNet]
    reconnect $second_next SI [[$first findITerm QN] getNet]
    puts "Swapped [$first getName] and [$second getName] on chain 0"
  }
  default {
    error "bad_netlist: unknown case $::env(SCAN_BAD)"
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
