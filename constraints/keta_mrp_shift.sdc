# Keta-MRP top, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester holds both scan pins high for the whole shift, and scan_mode
# hands every reset to its pin.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# slew limit
# The slice's timing views give its inputs no slew limit, so repair left up
# to 1.9 ns on slice pins at the far end of strip wires (verdict_retire of
# u_slice7, top-route-13). The kit's cell limit of 320 ps holds everywhere.
set_max_transition 320 [current_design]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival apb_clk]

# chains 0 to 19 shift on clk, chain 20 on apb_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# core ports and core chains on clk
set core_in [get_ports [concat {req_valid req_data[*] rsp_ready spill_ready scan_en scan_mode} $core_scan_in]]
set core_out [get_ports [concat {req_ready rsp_valid rsp_data[*] spill_valid spill_data[*]} $core_scan_out]]
set_input_delay {*}$core_clock -max 4000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 4000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# APB ports and the APB chain on apb_clk
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[20]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[20]}]
set_input_delay {*}$register_clock -max 4000 $apb_in
set_input_delay {*}$register_clock -min 0 $apb_in
set_output_delay {*}$register_clock -max 4000 $apb_out
set_output_delay {*}$register_clock -min 0 $apb_out

# resets
# The tester holds both reset pins inactive while it shifts. They stay
# asynchronous as in the functional mode and must reach every register within
# one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB crossing
# The two clocks come from separate tester pins and are not aligned, so the
# register crossing keeps the bound of the functional mode on its setup side.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The synchronizers and the held words make hold between the clocks meaningless.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The slice's views rest on the kit's SRAM model, which has a typical corner
# only, so the slice's own arcs take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */mrp_slice]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */mrp_slice]
