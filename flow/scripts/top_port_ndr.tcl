# Wide rule on the port nets that cross a slice (trial setting, off by default)
#
# The west and east port nets run from the die edge across a slice, about
# 123 um on M6 and M7, to the first buffer at the spine's edge, and no buffer
# can stand over a slice. On the release run sign-off read their far ends at
# up to 0.529 ns at SS (limit 0.32). With TOP_PORT_NDR_WIDTH set (um, a width
# of the layers' width table), every net of a west or east port gets a
# non-default rule of that width on M6 and M7, with the layers' own spacing.
if {[info exists ::env(TOP_PORT_NDR_WIDTH)] && $::env(TOP_PORT_NDR_WIDTH) > 0} {
  set width $::env(TOP_PORT_NDR_WIDTH)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  create_ndr -name port_wide -width "M6:$width M7:$width" -spacing "M6:0.032 M7:0.032"
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
      assign_ndr -ndr port_wide -net [$net getName]
      incr count
    }
  }
  utl::info FLW 965 "rule port_wide ($width um on M6 and M7) on $count west and east port nets"
}
