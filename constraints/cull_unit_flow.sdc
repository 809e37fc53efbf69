# cull_unit, constraints for timing repair in the flow (ps, fF)

# The functional constraints with both scan inputs left free, so that repair
# also sees the shift paths between scan flops and mends their hold. Sign-off
# holds them in each of its two modes.
source [file join [file dirname [info script]] cull_unit_func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both inputs change only between shift cycles of 10 ns, and sign-off times
# their paths in its shift mode at that period. The flow leaves out their
# setup at 952 ps, where the early-clocked gates' test pins read 305 ps short
# and repair would spend itself on the enable trees. Hold is still repaired.
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Control clock during the tree build
# With ctl_clk defined at the control clock gate's output, the tree builder
# built the control domain as a clock of its own and put its registers 0.9 to
# 1.8 ns behind the core clock's. Until the tree exists the gate is left to
# the core clock's tree, and the generated clock is defined once it is built.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  delete_generated_clock [get_clocks ctl_clk]
}
