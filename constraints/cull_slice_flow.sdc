# cull_slice, constraints for timing repair in the flow (ps, fF)

# The functional constraints with both scan inputs left free, so that repair
# also sees the shift paths between scan flops and mends their hold. Sign-off
# holds them in each of its two modes.
source [file join [file dirname [info script]] cull_slice_func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both inputs change only between shift cycles of 10 ns, so the flow gives them
# the whole cycle and spends no repair on the enable trees at 952 ps. Their
# hold counts from the mean clock arrival, as in sign-off's shift mode.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
