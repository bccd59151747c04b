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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
