# cull_unit, constraints for timing repair in the flow (ps, fF)

# The functional constraints with both scan inputs left free, so that repair
# also sees the shift paths between scan flops and the scan enable tree, and
# mends their hold. Every line that names the control clock is left out (see
# the control clock below).
set func_file [open [file join [file dirname [info script]] cull_unit_func.sdc]]
set func_lines [split [read $func_file] "\n"]
close $func_file
eval [join [lsearch -all -inline -not -regexp $func_lines {ctl_clk|control_outside}] "\n"]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Scan enable and test mode
# Both change only between cycles of the 10 ns shift clock. At one 952 ps
# cycle the early-clocked gates' test pins read 305 ps short, and repair would
# spend itself on the enable trees, so their setup gets eight cycles. That is
# 7,616 ps from a delay of 0, less than the 8,000 ps that sign-off's shift
# mode leaves scan_en after its 2 ns outside, so the flow's check stays the
# stricter one. test_mode is held in both sign-off modes. Hold stays on the
# launching edge with a minimum delay of 0, as in shift mode.
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_multicycle_path -setup 8 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 7 -from [get_ports {scan_en test_mode}]

# Control clock
# With ctl_clk defined at the control clock gate's output, the tree builder
# built the control domain as a clock of its own and put its registers 0.9 to
# 1.8 ns behind the core clock's. With it defined after the tree, the flow's
# two-corner session gave the divided clock the slow corner's latency at the
# fast corner too, and hold repair chased misses of up to -155 ps at the
# control reset synchroniser that one-corner timing does not show (over 900
# buffers in the tree step). The flow therefore never defines it (its lines
# of the functional constraints are left out above): the core clock reaches
# the control registers through the gate, so every path of the control
# domain is timed in one 952 ps cycle instead of two, and each corner keeps
# its own latency. The AXI ports keep their internal budget of 1,144 ps
# (1,904 less 760) by delays of 760 - 952 = -192 ps against the core clock.
# Sign-off times the divided clock in each corner on its own.
set_input_delay {*}$core_outside -max -192 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max -192 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Hold margin at the core clock's inputs
# Sign-off counts a port's hold from the mean clock arrival, and the
# registers that capture the ports may sit up to 30 ps after that mean. The
# fifth build's sign-off run missed hold by up to 25.5 ps at position inputs
# (28 endpoints), and in the sixth build the reroute after hold repair at
# global route, which repairs to 0 ps, left -20.3 ps there. Repair may see
# these inputs TOP_PORT_HOLD_MARGIN ps earlier than sign-off does, so that
# their capture paths keep that margin through routing; only their hold is
# tightened, and the AXI inputs, captured by the control clock in sign-off,
# keep 0 ps. At 30 ps the tree step's hold repair added 754 buffers more than
# without (5,444), and the spine's west edge, where the position registers
# stand, then had no room left for one of them (DPL-0036).
set port_hold_margin 0
if {[info exists ::env(TOP_PORT_HOLD_MARGIN)]} {
  set port_hold_margin $::env(TOP_PORT_HOLD_MARGIN)
}
set port_hold_inputs [get_ports {pos_valid pos_data* pos_count pos_last idx_valid idx_data* idx_mask* idx_last
    surv_ready ring_cons_valid ring_cons_count* ring_credit_ready zup_valid zup_tile* zup_depth* ctl_phase rst_n ctl_rst_n}]
set_input_delay {*}$core_outside -min [expr {-$port_hold_margin}] $port_hold_inputs

# Hold margin on the slices' outputs
# On the seventh build the slices' outputs lost up to 16 ps of hold at SS
# (slice 1 into the hierarchical-Z entries; 13 ps from the others) and up to
# 9.8 ps at FF from global route to the routed extraction: the capture side's
# clock (root buffer and clock gates) comes later once extracted, and the
# loss grows with delay (runs/cull_unit_hold.rst). Repair therefore sees the
# slice's early data arcs 0.855 of their late view. Sign-off takes 0.95 of
# the same view, and the slice's early view, which sign-off cannot read, is
# another 4 to 6% earlier, so repair covers both. Only the early data arcs
# change, so setup and the slice's clock insertion are timed as before.
set_timing_derate -early -data -cell_delay 0.855 [get_lib_cells */cull_slice]
