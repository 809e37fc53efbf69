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
