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
read_liberty $::env(SLICE_VIEWS)/cull_slice_$corner.lib
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional constraints without the driving cell
set source [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -glob [split [read $source] "\n"] "set_driving_cell*"]
close $source
set view_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $lines "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

report_clock_latency
report_wns
report_worst_slack -min

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name cull_unit_$corner $::env(VIEW_DIR)/cull_unit_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cull_unit.lef
}
