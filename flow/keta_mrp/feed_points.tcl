# Bump feed points on the M9 straps, printed as sign-off's power sources

set pitch 40.0
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bottom [expr {double([$die yMin]) / $micron}]
set top [expr {double([$die yMax]) / $micron}]

# Each rail takes every other one of its straps, so its bumps stand 40 um
# apart both ways. VSS bumps sit half a pitch higher than VDD bumps.
set lines {}
foreach {name start} {VDD 10.0 VSS 30.0} {
  set straps {}
  set ends {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $micron}]
        lappend straps $x
        dict set ends $x [list [expr {double([$wire yMin]) / $micron}] [expr {double([$wire yMax]) / $micron}]]
      }
    }
  }
  set columns {}
  set index 0
  foreach x [lsort -real -unique $straps] {
    if {$index % 2 == 0} {
      set points {}
      # The straps stop short of the die edge, so end points that miss them are dropped.
      lassign [dict get $ends $x] low high
      for {set y [expr {$bottom + $start}]} {$y < $top} {set y [expr {$y + $pitch}]} {
        if {$y >= $low && $y <= $high} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
      lappend columns "  [join $points {, }],"
    }
    incr index
  }
  lappend lines "sources.$name = \[" {*}$columns "\]"
}
set channel [open $::env(TOP_FEED_POINTS) w]
puts $channel "\[power\]\n[join $lines \n]"
close $channel
