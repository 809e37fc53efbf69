# Double spacing on the vertex cache's entry clocks, for the detailed router
#
# Each entry clock is a BUFx12 driving 13 to 17 clones of its split leaves
# over 100 to 130 um (half-perimeter). On the routed slice of commit 012cffe
# sign-off read 357 and 334 ps of slew at SS (limit 320) at the clones of
# entries 45 and 51, whose routes ran long on M2. Of the 57 fF on the worst
# net 40 fF was coupling, and a BUFx24 of the fastest flavour as its driver
# still read 338 ps. Kept through global routing, the tree builder's rule on
# these 64 nets raised the global route's usage from 49.9% to 54.6% and its
# run from minutes to over half an hour, and the router dropped the rule on
# 34 of them. So the global route runs without it, and the rule is put on
# here, before detailed routing, on every net that drives clones of split
# leaves over more than CLOCK_PARENT_NDR_SPAN um.
source [file join [file dirname [info script]] fill_rows.tcl]

create_ndr -name clock_parent \
  -width "M2:0.018 M3:0.018 M4:0.024 M5:0.024" \
  -spacing "M2:0.036 M3:0.036 M4:0.048 M5:0.048"

set span [ord::microns_to_dbu $::env(CLOCK_PARENT_NDR_SPAN)]
set assigned 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set clones 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {*_split_*} [[$iterm getInst] getName]]} {
      incr clones
    }
  }
  if {!$clones} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $span} {
    assign_ndr -ndr clock_parent -net [$net getName]
    incr assigned
  }
}
utl::info FLW 957 "rule clock_parent (double spacing) on $assigned parents of split leaves"
