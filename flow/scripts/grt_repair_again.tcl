# Second repair round on the rerouted design

# The flow's round met setup on its own estimate, but hold repair, legalising
# and the reroute after it left the index FIFO's head paths of the slice at
# -106 ps (long nets of a spread mux tree, slews near 250 ps). A second round
# of slew and setup repair runs on the new routes, without hold repair, and
# the touched nets are routed again.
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
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt

estimate_parasitics -global_routing
puts "== after the second round"
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
