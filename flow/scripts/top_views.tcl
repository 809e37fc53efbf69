# Timing view of the routed top at one corner, and its abstract

# One corner a session, as for the slice: with several loaded, every view takes
# the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set lib_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach lib $::env([dict get $lib_lists $corner]) {
  read_liberty $lib
}
foreach lib $::env(MEMORY_LIBS) {
  read_liberty $lib
}

# The slices' early view gives the earliest arrivals, as a chip reads it
read_liberty -max $::env(SLICE_VIEWS)/cull_slice_$corner.lib
read_liberty -min $::env(SLICE_VIEWS)/cull_slice_${corner}_early.lib
source [file dirname [info script]]/view_clock_tree.tcl
source [file dirname [info script]]/view_early.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional constraints without the driving cell, the output load and the
# control clock
# write_timing_model counts the output load twice into every clock-to-output
# table, and the chip adds its own load to the tables. It relates arcs only
# to clocks on ports, and ctl_clk is created on the control clock gate's
# output. Without it clk runs on through the gate to the control registers,
# so the AXI4-Lite pins get their arcs against clk with the gate's latency in
# them, and the chip times them as two-cycle paths. The port delays that
# named ctl_clk are set aside by write_timing_model anyway.
set source [open $::env(VIEW_SDC)]
set lines {}
set control_clock 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell*" $line] || [string match "set_load*" $line]} {
    continue
  }
  if {[string match "create_generated_clock -name ctl_clk *" $line]} {
    incr control_clock
    continue
  }
  lappend lines [string map {"at_mean_arrival ctl_clk" "at_mean_arrival clk"} $line]
}
close $source
if {$control_clock != 1 || [lsearch -glob $lines "*ctl_clk*"] >= 0} {
  error "views: $::env(VIEW_SDC) does not create ctl_clk in the one expected line"
}
set view_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $lines "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

report_wns
report_worst_slack -min
set derated [clock_tree_latencies clk]

file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/cull_unit_$corner.lib
write_timing_model -library_name cull_unit_$corner $view
limit_input_slew $view

# Clock tree path arcs
# write_timing_model sets the constraints' derates aside, so the latencies
# that go into the view are measured without them as well. The derated ones
# are kept in the table beside them.
unset_timing_derate
set nominal [clock_tree_latencies clk]
rewrite_clock_tree_arcs $view $nominal
write_clock_tree_table $::env(VIEW_DIR)/cull_unit_${corner}_clock_tree.txt \
  "cull_unit $corner, [file normalize $::env(RESULTS_DIR)/6_final.odb]" [list nominal $nominal derated $derated]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cull_unit.lef
}

# Clock-to-output tables of the late and early views, from the arrivals at
# each load (view_early.tcl)
set tables [clock_output_tables clk $output_loads $::env(RESULTS_DIR)/6_final.spef]
set late_model $::env(OBJECTS_DIR)/cull_unit_${corner}_model.lib
file copy -force $view $late_model
write_output_tables $late_model $view cull_unit_$corner $tables $output_loads max
write_output_tables $late_model $::env(VIEW_DIR)/cull_unit_${corner}_early.lib cull_unit_${corner}_early \
  $tables $output_loads min
