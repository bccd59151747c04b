# Match slice, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift holds every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it carries 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every clocked port
# The top's scan ports take 4 ns each way, and the wire from them to a slice
# pin takes the next nanosecond. The minimum is that of func, since the same
# flops and wires drive the inputs.
set outside [at_mean_arrival clk]
set from_top [get_ports {slot_* verdict_* cfg_* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 5000 $from_top
set_input_delay {*}$outside -min 20 $from_top
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# slice_id is tied at the top to the instance's position and never changes.
# Its paths are bounded by one functional cycle and have no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]
