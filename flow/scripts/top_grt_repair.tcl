# Repair on the top's global routes, with one reroute

# The flow's own round at global route rerouted the top three times (after
# slew repair, after timing repair, after the second round), at about 20
# minutes each, since global routing of the top needs 20 to 27 rounds to
# clear its overflow. It also repaired hold without saying at which corner a
# path failed, and chased 2,070 endpoints at -194 ps where one-corner timing
# of the same tree at FF read -19 ps at global route. The flow's round is
# skipped (SKIP_INCREMENTAL_REPAIR); this one reports each corner, repairs
# slews, setup and then hold, and reroutes; a second round with margins
# follows on the rerouted guides.
proc corner_report {title} {
  puts "== $title"
  foreach corner {slow fast} {
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        puts [format "%s %s worst %.1f ps at %s" $corner $kind [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      } else {
        puts "$corner $kind: no path"
      }
    }
  }
  report_tns
}

estimate_parasitics -global_routing
corner_report "before repair"
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_checks -path_delay min -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1

# The repairs run outside incremental routing, as in the flow's own round:
# with them inside it (fifth build's way), the sixth build's global router
# stopped during setup repair with GRT-0228 (an edge usage of 65535 against
# a limit of 3300). Legalising alone runs inside it, and its end reroutes
# every net that the repairs and legalising changed.
# Slews to GRT_SLEW_MARGIN percent under the limit, for the loss from the
# global-route estimate to the routed extraction (the slice's routed release
# build read 15% over on nets left just under at global route)
if {[info exists ::env(GRT_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
}
# on layer values scaled to sign-off's extraction (slew_rc.tcl)
source [file join [file dirname [info script]] slew_rc.tcl]
if {[slew_rc_scaled]} {
  estimate_parasitics -global_routing
}
repair_design_helper
slew_rc_restore
estimate_parasitics -global_routing
corner_report "after slew repair"
repair_timing_helper -setup
corner_report "after setup repair"
# Hold to TOP_GRT_HOLD_MARGIN: the fifth build lost 15 ps of hold in the
# reroute and 10 ps more from there to sign-off
if {[info exists ::env(TOP_GRT_HOLD_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
}
repair_timing_helper -hold
corner_report "after hold repair"
global_route -start_incremental
# Drivers still over the slew target go up a size, inside incremental
# routing (flow/scripts/slew_upsize.tcl)
if {[info exists ::env(SLEW_UPSIZE_TARGET)] && [slew_rc_scaled]} {
  source [file join [file dirname [info script]] slew_upsize.tcl]
  estimate_parasitics -global_routing
  slew_upsize_drivers $::env(SLEW_UPSIZE_LIMIT) $::env(SLEW_UPSIZE_TARGET)
  slew_rc_restore
  estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_top_repair.rpt

estimate_parasitics -global_routing
corner_report "after the reroute"
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

# Second round on the rerouted guides, with margins for detailed routing
# In the fifth build, setup went from met after the first round to -57.4 ps
# after the reroute and to -91.4 ps in sign-off of the routed top, and hold
# from met to -15.2 ps and then -25.5 ps. This round repairs the rerouted
# top to TOP_GRT_SETUP_MARGIN and TOP_GRT_HOLD_MARGIN ps and reroutes once
# more.
# It runs only with TOP_GRT_SECOND_ROUND = 1: each reroute of the top takes
# about 20 minutes, and the ECO round on the routed database now takes
# back setup by flavour swaps.
if {[info exists ::env(TOP_GRT_SECOND_ROUND)] && $::env(TOP_GRT_SECOND_ROUND)} {
  set ::env(SETUP_SLACK_MARGIN) $::env(TOP_GRT_SETUP_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
  repair_design_helper
  estimate_parasitics -global_routing
  corner_report "second round, after slew repair"
  repair_timing_helper -setup
  corner_report "second round, after setup repair"
  repair_timing_helper -hold
  corner_report "second round, after hold repair"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_top_repair2.rpt

  estimate_parasitics -global_routing
  corner_report "after the second reroute"
  report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
}

write_guides $::env(RESULTS_DIR)/route.guide
