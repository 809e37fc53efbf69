# Second repair round on the rerouted design

# The flow's round met setup on its own estimate, but hold repair, legalising
# and the reroute after it left the index FIFO's head paths of the slice at
# -106 ps (long nets of a spread mux tree, slews near 250 ps). A second round
# of slew, setup and hold repair runs on the new routes, and the touched nets
# are routed again.
estimate_parasitics -global_routing
puts "== before the second round"
report_worst_slack -max
report_worst_slack -min
report_tns

# Slews are repaired to GRT_SLEW_MARGIN percent under the limit: on the
# release build the routed slice read 99 pins over the 320 ps limit at SS (up
# to 368 ps), all on nine nets that a scan flop drives straight across 50 to
# 74 um, which this round had left just under the limit on its estimate.
if {[info exists ::env(GRT_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
}
# The slew repair runs on layer values scaled to sign-off's extraction
# (slew_rc.tcl): on the release run the routed slice still read 18 pins over
# at SS, on two nets that the flow's estimate put at 240 ps.
source [file join [file dirname [info script]] slew_rc.tcl]
global_route -start_incremental
if {[slew_rc_scaled]} {
  estimate_parasitics -global_routing
}
repair_design_helper
if {[info exists ::env(SLEW_UPSIZE_TARGET)]} {
  source [file join [file dirname [info script]] slew_upsize.tcl]
  estimate_parasitics -global_routing
  slew_upsize_drivers $::env(SLEW_UPSIZE_LIMIT) $::env(SLEW_UPSIZE_TARGET)
}
slew_rc_restore
estimate_parasitics -global_routing
repair_timing_helper -setup
# Hold is repaired again too: with the wide clock leaves split (commit
# 07988e0) this round left the slice at -11.73 ps of hold on its estimate,
# and sign-off read -14.6 ps at FF on the same scan hop.
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt

estimate_parasitics -global_routing
puts "== after the second round"
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold once more on the rerouted guides, when the reroute lost it
if {[sta::worst_slack_cmd min] < 0.0} {
  global_route -start_incremental
  repair_timing_helper -hold
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
  estimate_parasitics -global_routing
  puts "== after hold repair on the rerouted guides"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
write_guides $::env(RESULTS_DIR)/route.guide
