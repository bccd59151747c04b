# Keta-MRP top before repair: one buffer a row for nets that reach both rows of slices

# A net from the west column to slice pins in both rows has its Steiner tree
# joined over the slice array, where repair buffers have no rows. The
# legalizer then moves them into the strips or the column, far from the wire
# they were meant to drive, and such nets kept slews of several ns after
# repair (verdict_index to u_slice7 at 7 ns in the first placement with
# release flops). Each row's slice pins therefore get a buffer of their own
# at the column's east edge, at the height of that row's strip, so that the
# net's trunk stays in the column and each branch runs along one strip.
source [file join [file dirname [info script]] wire_rc.tcl]
source [file join [file dirname [info script]] ../lib/nets.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# slice rows
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mrp_slice"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] $inst
}
if {[dict size $rows] != 2} {
  utl::error FLW 70 "expected two rows of slices, found [dict size $rows]"
}
lassign [lsort -integer [dict keys $rows]] south_y north_y
set south_box [[lindex [dict get $rows $south_y] 0] getBBox]
set north_box [[lindex [dict get $rows $north_y] 0] getBBox]
set array_west [tcl::mathfunc::min {*}[lmap inst [concat {*}[dict values $rows]] {[$inst getBBox] xMin}]]

set buffer_x [expr {($array_west - 2 * $micron) / double($micron)}]
set strip_y [dict create \
  north [expr {([$north_box yMax] + [$core yMax]) / 2.0 / $micron}] \
  south [expr {([$core yMin] + [$south_box yMin]) / 2.0 / $micron}]]

set row_of [dict create]
foreach inst [dict get $rows $north_y] {
  dict set row_of [$inst getName] north
}
foreach inst [dict get $rows $south_y] {
  dict set row_of [$inst getName] south
}

# Slice outputs into the column have the same trouble, with a Steiner tree
# over the slices from the pin on the slice's strip edge to the column. Their
# column loads therefore get a buffer at the corner of the column and the
# driver's strip. Before this, u_slice7's room_move reached the move control
# through 350 um of unbuffered wire, whose buffers the legalizer had moved
# off the array (-133 ps in route-9's first placement). Cells placed in a
# strip, such as the strip merges, drive the column in the same way (strip
# merge 1 to the final merge, 334 ps in one wire in top-route-12), and the
# column's nets into a strip's cells get a corner buffer at that strip.
set array_west_um [expr {$array_west / double($micron)}]
proc strip_of {inst} {
  upvar row_of row_of array_west array_west south_box south_box north_box north_box
  if {[dict exists $row_of [$inst getName]]} {
    return [dict get $row_of [$inst getName]]
  }
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  lassign [$inst getLocation] x y
  if {$x < $array_west} {
    return column
  }
  if {$y >= [$north_box yMax]} {
    return north
  }
  if {$y < [$south_box yMin]} {
    return south
  }
  return ""
}

# A net's driver place and its loads by place, as pin names. Slice inputs
# count as loads only when slices is 1.
proc net_places {net slices} {
  set driver ""
  set loads [dict create]
  foreach iterm [$net getITerms] {
    set place [uplevel 1 [list strip_of [$iterm getInst]]]
    if {[$iterm isOutputSignal]} {
      set driver $place
    } elseif {[$iterm isInputSignal] && $place ne "" && ($slices || ![[[$iterm getInst] getMaster] isBlock])} {
      dict lappend loads $place "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $driver $loads]
}

# the pins of a net's loads, by name
proc load_pins {net names} {
  set pins [concat {*}[lmap name $names {pin_by_name $name}]]
  if {[llength $pins] != [llength $names]} {
    utl::error FLW 73 "[$net getName]: [llength $names] loads, [llength $pins] found"
  }
  return $pins
}

set corner 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  lassign [net_places $net 0] driver loads
  if {$driver in {north south}} {
    set corner_loads [expr {[dict exists $loads column] ? [dict create $driver [dict get $loads column]] : {}}]
  } elseif {$driver eq "column"} {
    set corner_loads [dict remove $loads column]
  } else {
    continue
  }
  dict for {row column_pins} $corner_loads {
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [load_pins $net $column_pins] \
      -location [list $buffer_x [dict get $strip_y $row]] \
      -buffer_name corner_${row}_$corner -net_name corner_${row}_net_$corner
    incr corner
  }
}
utl::info FLW 72 "$corner nets between the column and a strip buffered at the column's corners"

# nets with slice inputs in both rows
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[dict exists $row_of $name]} {
      dict lappend loads [dict get $row_of $name] "$name/[[$iterm getMTerm] getName]"
    }
  }
  if {[dict size $loads] != 2} {
    continue
  }
  dict for {row pins} $loads {
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins $pins] \
      -location [list $buffer_x [dict get $strip_y $row]] \
      -buffer_name strip_${row}_$split -net_name strip_${row}_net_$split
  }
  incr split
}
utl::info FLW 71 "$split nets to both rows of slices split at the column's edge"

# Nets from one strip or row of slices to the other with no pin in the
# column, such as a north slice's scan pins and their pins on the south
# edge, would run straight across the slice array, where no repeater can
# stand (2.3 ns of slew on scan_in[5] in top-route-11, 12 such nets after
# repair in top-place-19). The far side's loads get a buffer at the far
# strip's corner, driven by one at the near strip's corner, so that the net
# runs along both strips and up the column.
set crossed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  lassign [net_places $net 1] driver loads
  if {$driver ni {north south} || [dict exists $loads column]} {
    continue
  }
  set far [expr {$driver eq "north" ? "south" : "north"}]
  if {![dict exists $loads $far]} {
    continue
  }
  set far_pins [dict get $loads $far]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [load_pins $net $far_pins] \
    -location [list $buffer_x [dict get $strip_y $far]] \
    -buffer_name cross_${far}_$crossed -net_name cross_${far}_net_$crossed
  # The buffer's name gets a number appended, so it is found as the driver
  # of the far loads.
  lassign [split [lindex $far_pins 0] /] load_inst load_pin
  set far_net [[[$block findInst $load_inst] findITerm $load_pin] getNet]
  set far_buffer ""
  foreach iterm [$far_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set far_buffer [[$iterm getInst] getName]
    }
  }
  set far_input [get_pins -quiet [string map {[ \\[ ] \\]} $far_buffer]/A]
  if {![string match cross_${far}_* $far_buffer] || [llength $far_input] != 1} {
    utl::error FLW 76 "[$net getName]: the far corner's buffer was not found"
  }
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $far_input \
    -location [list $buffer_x [dict get $strip_y $driver]] \
    -buffer_name cross_${driver}_$crossed -net_name cross_${driver}_net_$crossed
  incr crossed
}
utl::info FLW 75 "$crossed nets from strip to strip routed by the column's corners"
