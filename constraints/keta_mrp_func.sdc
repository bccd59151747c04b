# Keta-MRP top, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in this mode. Holding scan_mode low also keeps the reset pins
# out of the synchronous reset paths, which they reach only through the
# synchronizers' test bypass.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# transport request and result
set transport_in [get_ports {req_valid req_data[*] rsp_ready}]
set transport_out [get_ports {req_ready rsp_valid rsp_data[*]}]
set_input_delay {*}$core_clock -max 810 $transport_in
set_input_delay {*}$core_clock -min 0 $transport_in
set_output_delay {*}$core_clock -max 810 $transport_out
set_output_delay {*}$core_clock -min 0 $transport_out

# spill to host DMA
set spill_in [get_ports spill_ready]
set spill_out [get_ports {spill_valid spill_data[*]}]
set_input_delay {*}$core_clock -max 560 $spill_in
set_input_delay {*}$core_clock -min 0 $spill_in
set_output_delay {*}$core_clock -max 560 $spill_out
set_output_delay {*}$core_clock -min 0 $spill_out

# APB on apb_clk
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$register_clock -max 5000 $apb_in
set_input_delay {*}$register_clock -min 0 $apb_in
set_output_delay {*}$register_clock -max 5000 $apb_out
set_output_delay {*}$register_clock -min 0 $apb_out

# scan chains
# The chains shift only in the shift mode, where their ports have their
# budgets. Here scan_in reaches only scan inputs that scan_en deselects, and
# scan_out shows a register that nothing outside reads, so neither has a
# budget, and a bound only keeps them constrained. The chains of the north
# slices reach their pins on the south edge by the column's corners, about
# 1,300 um, which took 1.6 ns after the tree (top-route-15), so the bound is
# two core periods.
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay 2500 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]

# resets
# Both reset pins are asynchronous. Each must clear its registers, and force
# its ready output low, within one period of its own clock, which also bounds
# the skew seen by the release synchronizers. The hold side is left to them.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
# The core takes the APB reset from its synchronizer through one flop, which
# must hold it by the second clk edge after the pin falls. A request that the
# APB side drops in the reset needs three edges to pass the core's request
# synchronizer and start an access, so the core's paths from the pin take one
# core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_clocks clk]

# APB crossing
# Address, data and answer cross in holding flops that stay still while a
# toggled request or acknowledge passes a two-stage synchronizer. One core
# period bounds every path between the clocks, so the held word settles before
# the synchronized toggle that qualifies it.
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
