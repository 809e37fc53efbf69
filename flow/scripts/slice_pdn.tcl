# Slice power grid: rails on M1 and M2 and straps on M5, which are the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps
# The slice may drop 0.5% of its own. At the slow corner, with 2.5 mW a bank
# and the logic toggling 10% a cycle, the placed grid drops 0.45% with straps
# 5.4 um apart and 0.28% at 2.7 um. Each strap joins every rail of its net by
# a via stack through M3 and M4, which takes tracks from the four-layer
# router beside every strap, so the straps stand at 5.4 um
# (SLICE_STRAP_PITCH), the kit's own pitch, within the slice's share.
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SLICE_STRAP_PITCH) -offset 1.5 \
  -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# Position banks
# Their supply pins are M4 bars across the whole bank, which the M5 straps cross.
define_pdn_grid -name banks -macro -cells fakeram7_128x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}
