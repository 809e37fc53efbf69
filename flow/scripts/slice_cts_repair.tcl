# Banks on the register tree, constraints read again on the built tree, repair

# Free tree
# Nets reached from the clock port through buffers alone, so never behind a
# clock gate
set block [ord::get_db_block]
set free_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend free_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  return [get_property [get_pins [$driver getName /]] arrival_max_rise]
}

set register_arrivals [lmap pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  get_property $pin arrival_max_rise
}]
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

# Banks
# Each bank gets a buffer of its own beside its clock pin, fed from the free
# tree net that brings it closest to SLICE_BANK_LEAD ps ahead of the
# registers' mean arrival at the slow corner, which covers most of the 50 ps
# of hold at its inputs without buffers. A net is judged by its driver's
# arrival, 25 ps for the new buffer and half a picosecond for each micron to
# the pin. Hung straight on a tree net 75 um away, a bank saw 450 ps of slew.
set target [expr {$mean_arrival - $::env(SLICE_BANK_LEAD)}]
set candidates {}
foreach net $free_nets {
  set driver [net_driver $net]
  if {$driver ne ""} {
    lappend candidates [list $net [arrival $net] [[$driver getInst] getLocation]]
  }
}
set bank_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach pin $::bank_clock_pins {
  set box [$pin getBBox]
  set pin_x [$box xMax]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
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
  set bank_net [odb::dbNet_create $block bank_clock_$index]
  set buffer [odb::dbInst_create $block $bank_buffer bank_clock_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $bank_net
  $pin connect $bank_net
  $buffer setLocation [expr {$pin_x + [ord::microns_to_dbu 2.5]}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 "[[$pin getInst] getName] fed from [$net getName], driven at [format %.1f $net_arrival] ps against registers at [format %.1f $mean_arrival] ps"
  incr index
}

# Wide leaves split among clones of their driver (clock slew after routing),
# before the chains follow the leaves
source [file join [file dirname [info script]] clock_leaf_split.tcl]
clock_leaf_split $::env(CLOCK_LEAF_SPAN)
clock_leaf_parents_up
# Wide parents of the split leaves get one buffer level (clock slew after
# routing)
if {[info exists ::env(CLOCK_PARENT_SPAN)]} {
  clock_parent_levels $::env(CLOCK_PARENT_SPAN)
}
estimate_parasitics -placement

# Early leaves of the port registers delayed towards their mean
if {[info exists ::env(PORT_LEAF_EARLY)]} {
  source [file join [file dirname [info script]] port_leaf_balance.tcl]
  port_leaf_balance $::env(PORT_LEAF_EARLY) $::env(PORT_LEAF_TARGET) {scan_en test_mode}
  estimate_parasitics -placement
}

# Chains along the tree
set ::env(SCAN_CHAIN_FILE) $::env(RESULTS_DIR)/scan_chains.txt
set ::env(SCAN_CHAIN_OUTPUT) $::env(RESULTS_DIR)/scan_chains_tree.txt
source [file join [file dirname [info script]] scan_restitch.tcl]

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach pin $::bank_clock_pins {
  set name [$pin getName /]
  utl::info FLW 943 "$name at [format %.1f [get_property [get_pins $name] arrival_max_rise]] ps, slew [format %.1f [get_property [get_pins $name] slew_max]] ps"
}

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
report_clock_min_period
report_clock_skew
report_clock_latency
