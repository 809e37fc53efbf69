# Room for hold buffers at the bank pins

# Every bank input needs about 50 ps of hold, which takes a few buffers at its
# pin. A strip along the column's east face is kept at 40% density during
# global placement, so that those buffers find room there after the tree.
set strip_width 5.4
set strip_density 40

set block [ord::get_db_block]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_boxes [$inst getBBox]
  }
}
if {![llength $bank_boxes]} {
  utl::error FLW 921 "no bank found for the hold-buffer strip"
}

set east [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMax}]]
set south [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]]
set north [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]]
# The strip starts where the rows beside the banks start
set row_start {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $south && [$box yMax] <= $north && [$box xMin] >= $east} {
    lappend row_start [$box xMin]
  }
}
if {![llength $row_start]} {
  utl::error FLW 923 "no row beside the banks"
}
set x_low [ord::dbu_to_microns [tcl::mathfunc::min {*}$row_start]]
set x_high [expr {$x_low + $strip_width}]

create_blockage -region [list $x_low [ord::dbu_to_microns $south] $x_high [ord::dbu_to_microns $north]] \
  -max_density $strip_density
utl::info FLW 922 "hold-buffer strip from x [format %.2f $x_low] to [format %.2f $x_high] um at $strip_density%"

# Room for routing at the southern east pins
# In the second sign-off run, 11,000 of the 18,473 markers left after two
# router passes lay in the field from x 85 um to the east edge and from y 5 to
# 45 um, where the index FIFO, the depth wait queue and their gated clock
# trees filled 73.5% of the area (cells without fill) beside the index,
# record and hierarchical-Z pins. That field is kept at SLICE_EAST_DENSITY %
# during global placement, so that the trees and repair that follow leave
# the router room there; the third build then had few markers in it. A build
# that held the field along the whole pin span (to y 90 um) stalled in the
# reroute after timing repair at global route (over 45 minutes, against one
# minute), and was stopped.
set east_density [expr {[info exists ::env(SLICE_EAST_DENSITY)] ? $::env(SLICE_EAST_DENSITY) : 50}]
set core [$block getCoreArea]
set east_top [expr {[info exists ::env(SLICE_EAST_TOP)] ? $::env(SLICE_EAST_TOP) : 47.0}]
set east_box [list 85.0 [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMax]] $east_top]
create_blockage -region $east_box -max_density $east_density
utl::info FLW 924 "field at the southern east pins [join $east_box { }] um at $east_density%"

# Scan flops at their own size
# SDFH is a quarter wider than DFFHQN, and swapping after placement filled the
# flop-dense squares from 55 to 70% and more. The flops are swapped here, so
# global placement spreads them at their real size; the scan step stitches them.
source [file join [file dirname [info script]] scan_swap.tcl]
