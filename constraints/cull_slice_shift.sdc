# cull_slice, scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode held
# test_mode high opens every clock gate for the whole test. scan_en is left
# free and timed at the port like every other input, so the scan flops' enable
# pins get setup and hold checks for the switch between shift and capture.
set_case_analysis 1 [get_ports test_mode]

# Variation
# The position banks have a typical view only, so they take twice the margin.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Ports
# The top's registers at the other end shift on the same clock, so every port
# keeps half the shift cycle on each side, as in functional mode.
set outside [at_mean_arrival clk]
set link_budget 5000
set_input_delay {*}$outside -max $link_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $link_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
