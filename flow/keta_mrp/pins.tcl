# Keta-MRP top pins by edge

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]

# west column edge, from the placed slices
set slice_west $die_width
set slice_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrp_slice"} {
    set box [$inst getBBox]
    set slice_west [expr {min($slice_west, double([$box xMin]) / $micron)}]
    set slice_width [expr {double([$box xMax] - [$box xMin]) / $micron}]
  }
}

# Transport on the west edge, in a 100 um band at its middle. Spread over the
# whole edge, the port flops and the request places followed the pins and
# pulled the grant logic apart along the column.
set die_height [expr {double([$die yMax]) / $micron}]
set transport_low [expr {$die_height / 2 - 50}]
set transport_high [expr {$die_height / 2 + 50}]
set_io_pin_constraint -region left:$transport_low-$transport_high \
  -pin_names {req_valid req_ready req_data[*] rsp_valid rsp_ready rsp_data[*]}

# spill on the north edge, over the west column
set_io_pin_constraint -region top:0-$slice_west -pin_names {spill_valid spill_ready spill_data[*]}

# APB, its clock and both resets under the west column
set_io_pin_constraint -region bottom:0-$slice_west \
  -pin_names {apb_clk apb_rst_n rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr apb_irq}

# scan on the south edge, beside the APB pins
set_io_pin_constraint -region bottom:$slice_west-$die_width -pin_names {scan_en scan_mode scan_in[*] scan_out[*]}

# clock at the centre of the south edge
set_io_pin_constraint -region bottom:[expr {$die_width / 2 - 1}]-[expr {$die_width / 2 + 1}] -pin_names clk
