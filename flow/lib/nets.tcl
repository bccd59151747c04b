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

# Register names keep their bit index in brackets, which get_pins reads as a
# pattern unless they are escaped.
proc pin_by_name {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}
