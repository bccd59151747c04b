# Nets and their drivers on the database

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net has a single load, an input pin or a port.
proc only_load {net} {
  return [expr {[llength [net_loads $net]] + [llength [$net getBTerms]] == 1}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
