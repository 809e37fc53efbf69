# Memories on the register tree, constraints read again on the built tree, repair

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Each memory clock pin rejoins the net it was taken from: the core clock for
# the banks and the order queues' write ports. Its candidates are the nets
# of that clock's tree reached through buffers alone.
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

proc mean_register_arrival {nets} {
  set arrivals {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        lappend arrivals [get_property [get_pins [$iterm getName /]] arrival_max_rise]
      }
    }
  }
  if {![llength $arrivals]} {
    return {}
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Memories
# A memory hangs on a buffer of its own beside its clock pin, fed from the
# tree net whose driver brings it closest to TOP_MEMORY_LEAD ps ahead of the
# mean arrival at the registers beside it (within 40 um), at the slow corner.
# A net is judged by its driver's arrival, 25 ps for the new buffer and half
# a picosecond for each micron to the pin.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry pin original
  set candidates {}
  foreach net [tree_nets $original] {
    set driver [net_driver $net]
    if {$driver ne ""} {
      lappend candidates [list $net [get_property [get_pins [$driver getName /]] arrival_max_rise] [[$driver getInst] getLocation]]
    }
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearby {}
  foreach candidate $candidates {
    lassign [lindex $candidate 2] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < [ord::microns_to_dbu 40]} {
      lappend nearby [lindex $candidate 0]
    }
  }
  set local_mean [mean_register_arrival $nearby]
  if {$local_mean eq ""} {
    set local_mean [mean_register_arrival [lmap candidate $candidates {lindex $candidate 0}]]
  }
  set target [expr {$local_mean - $::env(TOP_MEMORY_LEAD)}]
  set best {}
  set best_score {}
  foreach candidate $candidates {
    lassign $candidate net net_arrival location
    lassign $location x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set score [expr {abs($net_arrival + 25.0 - $target) + 0.5 * $distance}]
    if {$best_score eq "" || $score < $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  lassign $best net net_arrival
  set memory_net [odb::dbNet_create $block memory_clock_$index]
  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 972 "[$pin getName /] fed from [$net getName], driven at [format %.1f $net_arrival] ps, registers nearby at [format %.1f $local_mean] ps"
  incr index
}

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "== after repair on the built tree"
report_wns
report_tns
report_worst_slack -min
report_clock_skew
