# Clock insertion delay of the routed top at one corner

# One corner a session, as for the timing views
set corner $::env(VIEW_CORNER)
set lib_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach lib [concat $::env([dict get $lib_lists $corner]) $::env(MEMORY_LIBS)] {
  read_liberty $lib
}
read_liberty $::env(SLICE_VIEWS)/cull_slice_$corner.lib
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional constraints without the driving cell, as the timing views read them
set source [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -glob [split [read $source] "\n"] "set_driving_cell*"]
close $source
set view_sdc $::env(OBJECTS_DIR)/clock_insertion_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $lines "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Latency to every sink, the slices' own trees included (their Liberty
# views carry them as clock tree path arcs). For the generated ctl_clk the
# report adds the gate's source latency to network latencies that already
# start at the clk port, so the source latency is taken off again.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 1
set report [sta::redirect_string_end]
puts $report

set rows {}
foreach clock {clk ctl_clk} {
  set start [string first "Clock $clock\n" $report]
  if {$start < 0
      || ![regexp -line -start $start {^\s*([-0-9.]+)\s+([-0-9.]+) source latency$} $report -> source_early source_late]
      || ![regexp -line -start $start {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $report -> latency_early latency_late]} {
    error "clock insertion: no rising latency of $clock in the report"
  }
  set earliest [expr {$latency_early - $source_early}]
  set latest [expr {$latency_late - $source_late}]

  # Mean at the top's own registers, the point that the port budgets count from
  set mean [mean_clock_arrival $clock]
  lappend rows [format "%s %s %.1f %.1f %.1f" $corner $clock $earliest $latest $mean]
}

set output [open $::env(INSERTION_FILE) w]
puts $output [join $rows "\n"]
close $output
puts [join $rows "\n"]
