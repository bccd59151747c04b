# Keta-MRP top: a wire length limit for the resizer's slew and capacitance repair

# The resizer spaced the repeaters of the strips' long nets up to 260 um
# apart, as far as a BUFx16f can drive within the slew limit: on the tree of
# top-route-25 the wire from u_slice3's room_move pins to move control in the
# column took 660 ps in three pieces of 190 to 260 um, where repeaters every
# 100 um give about 60 ps per 100 um. With TOP_MAX_WIRE_LENGTH above 0 (um),
# every repair of slew and capacitance in the stages that source this file
# keeps wires to that length.
if {[info exists ::env(TOP_MAX_WIRE_LENGTH)] && $::env(TOP_MAX_WIRE_LENGTH) > 0} {
  proc ::repair_design_helper {} {
    puts "Perform buffer insertion and gate resizing, wires to $::env(TOP_MAX_WIRE_LENGTH) um..."
    set additional_args [list -verbose -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)]
    append_env_var additional_args CAP_MARGIN -cap_margin 1
    append_env_var additional_args SLEW_MARGIN -slew_margin 1
    append_env_var additional_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
    log_cmd repair_design {*}$additional_args
  }
}
