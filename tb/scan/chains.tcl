# Scan chains traced on the database, from each scan input to its output

# Cells that the tracer passes through, and whether each inverts
proc scan_path_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB\d)x} $master]} {
    return buffer
  }
  if {[regexp {^INVx} $master]} {
    return inverter
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Every scan endpoint that a net reaches through buffers and inverters: the
# SI pin of a scan flop, the scan input of a block, or a scan output port.
# Each comes back as {kind object inversions}.
proc scan_endpoints {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[$master isBlock] && [string match {scan_in\[*\]} $pin]} {
      lappend found [list block $iterm $inversions]
    } else {
      set kind [scan_path_cell $inst]
      if {$kind eq ""} {
        continue
      }
      set output [output_net $inst]
      if {$output ne "NULL"} {
        set step [expr {$kind eq "inverter" ? 1 : 0}]
        lappend found {*}[scan_endpoints $output [expr {$inversions + $step}]]
      }
    }
  }
  return $found
}

# Follow one chain. The result is a list of stages, each {flop name
# inversions} or {block instance input output inversions}, then {end port
# inversions}. Inversions count from the scan input up to the stage's
# output. A chain that forks, stops or loops is an error.
proc trace_chain {scan_in} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "trace_chain: no port or net $scan_in"
  }
  set net [$bterm getNet]
  set inversions 0
  set stages {}
  set limit [expr {[llength [$block getInsts]] + 1}]

  while 1 {
    set found [scan_endpoints $net $inversions]
    if {[llength $found] != 1} {
      set names [lmap entry $found { lindex $entry 0 }]
      error "trace_chain: $scan_in reaches [llength $found] scan endpoints after [llength $stages] stages ($names)"
    }
    lassign [lindex $found 0] kind object inversions

    switch $kind {
      port {
        lappend stages [list end [$object getName] $inversions]
        return $stages
      }
      flop {
        incr inversions
        lappend stages [list flop [$object getName] $inversions]
        set net [[$object findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        set input [[$object getMTerm] getName]
        set output [string map {scan_in scan_out} $input]
        lappend stages [list block [$inst getName] $input $output $inversions]
        set net [[$inst findITerm $output] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "trace_chain: $scan_in stops after [llength $stages] stages"
    }
    if {[llength $stages] > $limit} {
      error "trace_chain: $scan_in loops"
    }
  }
}

# scan input ports in index order
proc scan_inputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend ports [list $index [$bterm getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]
}

proc write_chains {file_name} {
  set out [open $file_name w]
  foreach scan_in [scan_inputs] {
    set stages [trace_chain $scan_in]
    set flops [llength [lsearch -all -index 0 $stages flop]]
    puts $out "chain $scan_in [lindex $stages end 1]"
    foreach stage $stages {
      puts $out [join $stage " "]
    }
    puts "Scan chain $scan_in to [lindex $stages end 1]: $flops flops, [llength $stages] stages, [lindex $stages end 2] inversions"
  }
  close $out
}
