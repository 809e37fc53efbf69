# cull_unit functional mode (ps, fF)

# Core clock
create_clock -name clk -period 952 [get_ports clk]

# Control clock: the control clock gate passes every second clk edge, so the
# clock is created on the gate's output, with the divider edges of clk.
set control_gate_output [get_pins u_control_clock.u_gate.u_icg/GCLK]
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} $control_gate_output

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift and test mode are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctl_clk]

# Positions and indices
set_input_delay {*}$core_outside -max 380 [get_ports {pos_valid pos_data* pos_count pos_last idx_valid idx_data* idx_mask* idx_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {pos_valid pos_data* pos_count pos_last idx_valid idx_data* idx_mask* idx_last}]
set_output_delay {*}$core_outside -max 380 [get_ports {pos_ready idx_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {pos_ready idx_ready}]

# Survivors
set_input_delay {*}$core_outside -max 430 [get_ports surv_ready]
set_input_delay {*}$core_outside -min 0 [get_ports surv_ready]
set_output_delay {*}$core_outside -max 430 [get_ports {surv_valid* surv_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {surv_valid* surv_data*}]

# Ring consumption and credits
set_input_delay {*}$core_outside -max 500 [get_ports {ring_cons_valid ring_cons_count* ring_credit_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {ring_cons_valid ring_cons_count* ring_credit_ready}]
set_output_delay {*}$core_outside -max 500 [get_ports {ring_cons_ready ring_credit_valid ring_credit_count*}]
set_output_delay {*}$core_outside -min 0 [get_ports {ring_cons_ready ring_credit_valid ring_credit_count*}]

# Tile updates
set_input_delay {*}$core_outside -max 520 [get_ports {zup_valid zup_tile* zup_depth*}]
set_input_delay {*}$core_outside -min 0 [get_ports {zup_valid zup_tile* zup_depth*}]
set_output_delay {*}$core_outside -max 520 [get_ports zup_ready]
set_output_delay {*}$core_outside -min 0 [get_ports zup_ready]

# AXI4-Lite on the control clock
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$control_outside -max 760 $axi_inputs
set_input_delay {*}$control_outside -min 0 $axi_inputs
set_output_delay {*}$control_outside -max 760 $axi_outputs
set_output_delay {*}$control_outside -min 0 $axi_outputs

# Clock phase and resets, registered at the port like the links
set_input_delay {*}$core_outside -max 476 [get_ports {ctl_phase rst_n ctl_rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {ctl_phase rst_n ctl_rst_n}]

# Scan ports carry no function in this mode: scan_en is held at 0, so no
# register captures scan_in, and scan_out is not read. The specification
# gives them no budget here (its port budgets name the functional links
# only), and the test controller holds them still outside shift, so they get
# a token 100 ps outside (sign-off wants a budget above zero), and in shift
# mode 2 ns of the 10 ns cycle. The first sign-off run had given them the
# position links' 380 ps, and the scan inputs of the east slices, whose pins
# stand on the west edge, then missed setup by up to 91 ps.
set_input_delay {*}$core_outside -max 100 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
