# cull_slice, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan test held off
# Both inputs are static in functional mode: scan_en low keeps the scan muxes on
# their data inputs and test_mode low leaves every clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Variation
# The position banks have a typical view only, so they take twice the margin.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Links to the top
# Slice links are registered at both ends, so the top and the slice each get
# half the cycle for the wire between the two registers.
set outside [at_mean_arrival clk]
set link_budget 476

proc link_ports {pattern direction} {
  return [get_ports $pattern -filter "direction == $direction"]
}

# Reset and scan
# The reset is registered at the boundary like the links, and fans out from
# that register. scan_en is held above, but the flow and the timing views for
# the top leave it free, and then it takes the same budget.
set_input_delay {*}$outside -max $link_budget [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $link_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Positions from the dealer
set_input_delay {*}$outside -max $link_budget [link_ports pos_* input]
set_input_delay {*}$outside -min 0 [link_ports pos_* input]
set_output_delay {*}$outside -max $link_budget [get_ports {pos_credit slot_free}]
set_output_delay {*}$outside -min 0 [get_ports {pos_credit slot_free}]

# Index triangles from the dealer
set_input_delay {*}$outside -max $link_budget [link_ports idx_* input]
set_input_delay {*}$outside -min 0 [link_ports idx_* input]
set_output_delay {*}$outside -max $link_budget [get_ports idx_credit]
set_output_delay {*}$outside -min 0 [get_ports idx_credit]

# Hierarchical-Z lookups and results
set_output_delay {*}$outside -max $link_budget [link_ports zreq_* output]
set_output_delay {*}$outside -min 0 [link_ports zreq_* output]
set_input_delay {*}$outside -max $link_budget [get_ports {zreq_credit zrsp_*}]
set_input_delay {*}$outside -min 0 [get_ports {zreq_credit zrsp_*}]

# Order queue words
set_output_delay {*}$outside -max $link_budget [link_ports rec_* output]
set_output_delay {*}$outside -min 0 [link_ports rec_* output]
set_input_delay {*}$outside -max $link_budget [get_ports rec_credit]
set_input_delay {*}$outside -min 0 [get_ports rec_credit]

# Kill masks to the ring scoreboard
set_output_delay {*}$outside -max $link_budget [link_ports kill_* output]
set_output_delay {*}$outside -min 0 [link_ports kill_* output]
set_input_delay {*}$outside -max $link_budget [get_ports kill_credit]
set_input_delay {*}$outside -min 0 [get_ports kill_credit]

# Event pulses to the counters
set_output_delay {*}$outside -max $link_budget [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports evt_*]
