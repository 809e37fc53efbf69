# Timing view of the routed slice at one corner, and its abstract

# Each corner is written in a session of its own: with several loaded, every
# view takes the slow corner's clock-to-output, which hides hold at the top.
set corner $::env(SLICE_VIEW_CORNER)
set lib_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach lib [concat $::env([dict get $lib_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
source [file dirname [info script]]/view_clock_tree.tcl
source [file dirname [info script]]/view_early.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional constraints without the driving cell
# write_timing_model would count the clock port's driver into every arc, about
# 25 ps, which the top's own clock tree already provides.
set source [open $::env(SLICE_FUNC_SDC)]
set lines [lsearch -all -inline -not -glob [split [read $source] "\n"] "set_driving_cell*"]
close $source
set view_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $lines "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Scan enable set free
# The functional constraints hold scan_en at 0, which would leave its pin
# without an arc. The top's shift mode times the enable into the slice, so the
# view gets its setup and hold against clk from the port budget of the links.
unset_case_analysis [get_ports scan_en]

report_wns
report_worst_slack -min
set derated [clock_tree_latencies clk]

# Late view
# The output load is taken off first, since write_timing_model counts it
# twice into every clock-to-output table (9 to 13 ps at the slow corner) and
# the chip adds its own load to the tables. The parasitics are read again as
# well. Without that the load that the session has timed with stays in the
# delays, and the view came out unchanged.
set_load 0 [all_outputs]
file mkdir $::env(SLICE_VIEWS)
read_spef $::env(RESULTS_DIR)/6_final.spef
set view $::env(SLICE_VIEWS)/cull_slice_$corner.lib
write_timing_model -library_name cull_slice_$corner $view
limit_input_slew $view

# Clock tree path arcs
# write_timing_model sets the constraints' derates aside, so the latencies
# that go into the view are measured without them as well. The derated ones
# are kept in the table beside them.
unset_timing_derate
set nominal [clock_tree_latencies clk]
rewrite_clock_tree_arcs $view $nominal
write_clock_tree_table $::env(SLICE_VIEWS)/cull_slice_${corner}_clock_tree.txt \
  "cull_slice $corner, [file normalize $::env(RESULTS_DIR)/6_final.odb]" [list nominal $nominal derated $derated]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/cull_slice.lef
}

# Clock-to-output tables of the late and early views, from the arrivals at
# each load (view_early.tcl)
set tables [clock_output_tables clk $output_loads $::env(RESULTS_DIR)/6_final.spef]
set late_model $::env(OBJECTS_DIR)/cull_slice_${corner}_model.lib
file copy -force $view $late_model
write_output_tables $late_model $view cull_slice_$corner $tables $output_loads max
write_output_tables $late_model $::env(SLICE_VIEWS)/cull_slice_${corner}_early.lib cull_slice_${corner}_early \
  $tables $output_loads min
