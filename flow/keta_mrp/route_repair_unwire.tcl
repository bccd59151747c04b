# Keta-MRP top: nets of a repair round's database that lose their wires
# before the round's detailed route (route_repair_drt.sh).
#
# The route of the round's changed nets stopped with DRT-1231 (a pin without
# an access point) on the test enable pin of a scan flop whose net the round
# had not changed: on top-route-30 after 51 minutes of its first pass
# (gen_place[16].handle_n[3], a hold buffer 2.5 um away in the row below),
# and on top-route-34 ten minutes into its third pass, after 80 minutes
# (gen_place[3].bound_n[3]). The router routes such a pin once its net's
# wires are gone. So this step destroys the wires of
#  - the net of every pin that a stopped route's log (TOP_UNWIRE_LOG, if
#    set) names in DRT-1231; a name that matches no pin stops the step;
#  - with TOP_UNWIRE_NEAR um or more, the test enable net of every scan flop
#    within that distance in x, in its row or the rows beside it, of a cell
#    that the round added, resized or moved, found against the routed
#    database that the round started from (TOP_REPAIR_INPUT);
#  - with TOP_UNWIRE_ALL=1, every signal and clock net, so that the router
#    routes the whole top again from the round's guides. A route of only
#    the changed nets costs about as much here: the first pass of the
#    round's two routes on top-route-34 took 32.8 and 41.6 minutes, against
#    55.7 for the first pass of the whole route of top-route-33.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repair_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::nets [dict create]
set ::why [dict create]
proc unwire_pin {iterm why} {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
    dict set ::nets [$net getName] $net
    dict lappend ::why [$net getName] $why
  }
}

# pins that a stopped route named
set named 0
if {[info exists ::env(TOP_UNWIRE_LOG)] && $::env(TOP_UNWIRE_LOG) ne ""} {
  set file [open $::env(TOP_UNWIRE_LOG)]
  foreach line [split [read $file] "\n"] {
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> name]} {
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {"\\" ""} $name]]
    }
    if {$iterm eq "NULL"} {
      utl::error FLW 65 "no pin $name in the round's database"
    }
    unwire_pin $iterm "named by DRT-1231"
    incr named
  }
  close $file
  if {!$named} {
    utl::error FLW 66 "no DRT-1231 pin in $::env(TOP_UNWIRE_LOG)"
  }
}
puts "Pins named by DRT-1231: $named"

# every net
if {[info exists ::env(TOP_UNWIRE_ALL)] && $::env(TOP_UNWIRE_ALL) eq "1"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set ::nets [$net getName] $net
    }
  }
  puts "Every signal and clock net loses its wires: [dict size $::nets]"
}

# scan flops beside the round's changed cells
set near [expr {round($::env(TOP_UNWIRE_NEAR) * $micron)}]
if {$near > 0} {
  set before [odb::dbDatabase_create]
  odb::read_db $before $::env(RESULTS_DIR)/$::env(TOP_REPAIR_INPUT)
  set old [dict create]
  foreach inst [[[$before getChip] getBlock] getInsts] {
    dict set old [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  # scan flops binned by row and by a window of the distance in x
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend bins [list [expr {$y / $row_height}] [expr {$x / $near}]] $inst
    }
  }
  set changed 0
  set flops [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $old $name] && [dict get $old $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set x0 [expr {[$box xMin] - $near}]
    set x1 [expr {[$box xMax] + $near}]
    for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
      for {set b [expr {$x0 / $near - 1}]} {$b <= $x1 / $near} {incr b} {
        if {![dict exists $bins [list $r $b]]} {
          continue
        }
        foreach flop [dict get $bins [list $r $b]] {
          set fbox [$flop getBBox]
          if {[$fbox xMax] >= $x0 && [$fbox xMin] <= $x1} {
            dict set flops [$flop getName] $flop
          }
        }
      }
    }
  }
  foreach flop [dict values $flops] {
    unwire_pin [$flop findITerm SE] "scan flop [$flop getName] beside a changed cell"
  }
  puts [format "Cells changed by the round: %d; scan flops within %.1f um of them: %d" \
    $changed [expr {$near / double($micron)}] [dict size $flops]]
}

set unwired 0
dict for {name net} $::nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "Nets unwired: $unwired of [dict size $::nets]"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair_grt.odb
