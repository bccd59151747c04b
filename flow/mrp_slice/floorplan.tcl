# Slice floorplan: SRAMs and pins (the tap step cuts the rows around the SRAMs)

source [file join [file dirname [info script]] ../lib/pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

# SRAMs, in bank order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -index 0 $srams]
if {[llength $srams] != 4} {
  error "floorplan: expected four SRAMs, found [llength $srams]"
}
set sram_width [expr {[[[lindex $srams 0 1] getMaster] getWidth] / double($dbu)}]

# The SRAMs stand along the south edge, which faces the centre seam at the
# top, in two pairs whose pin edges face each other across a channel. The
# read-data pins sit at the south end of each pin edge and the address pins
# at the north end, next to the ring tables. The two pairs stand back to
# back with their row keep-outs between them.
set back_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set channel [expr {($core_right - $core_left - 4 * $sram_width - $back_gap) / 2}]
set sram_x [list \
  $core_left \
  [expr {$core_left + $sram_width + $channel}] \
  [expr {$core_left + 2 * $sram_width + $channel + $back_gap}] \
  [expr {$core_right - $sram_width}]]
set sram_orientation {MY R0 MY R0}
puts "SRAM channels [format %.2f $channel] um, pairs back to back [format %.2f $back_gap] um apart"

foreach entry $srams x $sram_x orientation $sram_orientation {
  lassign $entry name inst
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Pins on the north edge, which faces the top's strip. Inputs from the slot
# bus lie west of the clock and outputs east of it, in the same order in
# every instance (MX keeps the order along the edge).
set pin_pitch 0.24
set west [port_bits {
  slot_valid slot_kind slot_context slot_ring slot_target slot_key slot_wild slot_seq slot_handle
  cfg_valid cfg_ring cfg_base cfg_rows
  verdict_retire verdict_slice verdict_ring verdict_index
  rst_n slice_id
}]
set east [port_bits {
  scan_en scan_in scan_out
  rpt_valid rpt_context rpt_hit rpt_seq rpt_handle rpt_index rpt_excess rpt_more rpt_stale
  room_full room_move
}]
set middle [expr {$die_width / 2}]

place_north_pins {clk} $middle $pin_pitch M5
place_north_pins $west [expr {$middle - ([llength $west] + 1) * $pin_pitch}] $pin_pitch M5
place_north_pins $east [expr {$middle + 2 * $pin_pitch}] $pin_pitch M5

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "floorplan: pin [$bterm getName] is not placed"
  }
}
