# cull_unit scan shift mode (ps, fF)

# Scan clock; every clock gate is open, so the control registers shift on clk too
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode held
# Every clock gate stays open for the whole test. The scan enable is timed as
# a clocked input instead, so its setup and hold are checked at every scan
# flop where it switches between shift and capture.
set_case_analysis 1 [get_ports test_mode]

# Derates
# The memory macros have a typical view only. The routed slice's views are
# written at each corner and take the cells' 5%, as its cells do in flat
# timing; the provisional slice view (library cull_slice, one for every
# corner) takes the memories' 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set single_view_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength [get_libs -quiet cull_slice]]} {
  set single_view_cells [concat $single_view_cells [get_lib_cells cull_slice/cull_slice]]
}
set_timing_derate -early -cell_delay 0.90 $single_view_cells
set_timing_derate -late -cell_delay 1.10 $single_view_cells

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$core_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Scan enable
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Every other port, held by the tester
set other_inputs [get_ports -filter "direction == input" {ctl_phase rst_n ctl_rst_n pos_* idx_* surv_* ring_* zup_* axi_*}]
set other_outputs [get_ports -filter "direction == output" {pos_* idx_* surv_* ring_* zup_* axi_*}]
set_input_delay {*}$core_outside -max 2000 $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max 2000 $other_outputs
set_output_delay {*}$core_outside -min 0 $other_outputs
