# Top power grid: rails and M5 straps in the spine, M6 to M9 over the die

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# At this offset the 211.68 um die has a pair under the north pins' M7
# shapes, so a north pin is reached along M7 from the south, and must stand
# clear of the M7 straps: flow/scripts/top_pins.tcl keeps the pins 0.3 um from
# the straps' bands. An offset of 2.7 um, tried against the short that a pin
# too close to a strap caused in the run of commit 012cffe, raised the static
# drop at the slices' supply points to 1.56% on VDD and 1.62% on VSS (limit
# 1.5%), so the offset stays (run records "Layout run of commit 012cffe" and
# "Layout run of commit 3067f6d").
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0

# M8 and M9 carry power only. Each rail's M9 strap is centred under a column
# of bumps 30 um apart, so the two rails alternate every 15 um. Both layers are
# as wide as the rules and the bump pitch allow: at 1.6 um the placed top
# dropped 1.75% on VDD against its share of 1.5%.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 11.0 -pitch 30.0 -offset 12.2

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default via arrays between M6 and M7, and M8 and M9, break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Memories: M4 supply pins, joined by M5 straps of their own
# The order queues' register files were the worst drop of the die on straps of
# 0.12 um every 2.16 um, so both kinds get a strap of each rail every 1.08 um,
# the register files the wider ones.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.3 -pitch 1.08 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.408 -spacing 0.132 -pitch 1.08 -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# Slices: their M5 straps are the pins, reached from the top's M6
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cull_slice
add_pdn_connect -grid slices -layers {M5 M6}
