# Position banks in a column on the west edge, pins facing east

set bank_master fakeram7_128x64
set block [ord::get_db_block]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  utl::error FLW 911 "expected four $bank_master banks, found [llength $banks]: $banks"
}

# The kit's banks have their pins on the west side, so MY turns them to face
# the logic. They abut from the south edge of the core up, bank 0 at the top.
# Each bank pin is a 24 nm square on M4 whose centre lies 60 + 144k nm above
# the bank's lower edge, and the M4 tracks lie at 12 + 48n nm. From the
# core's lower edge (1.08 um) every pin sat half a track off, so the router
# reached them by jogs beside the bank's own supply bars (rectangle-only and
# spacing markers on M4). The column starts on the next multiple of 48 nm,
# which puts every pin on a track.
# Abutting banks left the lowest pin of each bank (rd_out[0], 48 nm above its
# lower edge) with no room for the router's via landing between it and the
# obstruction of the bank below: the build routed to its end with three M4
# spacing markers, one at each such pin, stuck from its ninth pass to its
# last. The banks stand SLICE_BANK_GAP um apart (three M4 tracks), a multiple
# of 48 nm, so the pins stay on their tracks.
set gap $::env(SLICE_BANK_GAP)
set x [ord::dbu_to_microns [$core xMin]]
set y [expr {0.048 * ceil([ord::dbu_to_microns [$core yMin]] / 0.048 - 1e-9)}]
set first 1
foreach name [lreverse $banks] {
  if {!$first} {
    set y [expr {$y + $gap}]
  }
  set first 0
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  set height [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]]
  set y [expr {$y + $height}]
}

if {$y > [ord::dbu_to_microns [$core yMax]]} {
  utl::error FLW 912 "the bank column reaches [format %.2f $y] um, above the core"
}
utl::info FLW 913 "banks from north to south: $banks, column top at [format %.2f $y] um"
