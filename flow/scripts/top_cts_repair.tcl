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
# A memory hangs on a buffer of its own near its clock pin, fed from the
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
  # One M5 strap pitch into the rows, away from the memory. Beside the pin the
  # buffer ends a rail that the halo cuts off from the straps: in the run of
  # commit 012cffe the two buffers of an order queue's register file there
  # dropped VSS by 1.525% against the top's 1.5%, the worst point of the die.
  set memory_box [[$pin getInst] getBBox]
  set inset [ord::microns_to_dbu $::env(TOP_MEMORY_BUFFER_INSET)]
  set buffer_x [expr {$pin_x < ([$memory_box xMin] + [$memory_box xMax]) / 2 ? $pin_x - $inset : $pin_x + $inset}]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 972 "[$pin getName /] fed from [$net getName], driven at [format %.1f $net_arrival] ps, registers nearby at [format %.1f $local_mean] ps"
  incr index
}

# Slice trunks
# Each slice's clock pin hangs on a trunk of its own from the clock port, a
# BUFx12 every 50 um along the straight line to the pin. The slice's own tree
# then adds its insertion delay, whose midpoint is read from its slow view.
# The side that comes out early is delayed by buffers until the slices'
# registers and the top's meet within a buffer's delay: at the root of the
# top's own tree, or at the end of a slice's trunk.
proc insertion_midpoint {} {
  set view [open $::env(SLICE_VIEWS)/cull_slice_slow.lib]
  set text [read $view]
  close $view
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 973 "the slice's slow view gives no $kind"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc top_register_mean {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {$reference ne "cull_slice" && ![string match fake* $reference]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

# A buffer of the given master between a net's driver side and the loads given
proc insert_stage {master loads name x y} {
  set block [ord::get_db_block]
  set driver_net [[lindex $loads 0] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set port_net_for_gates [[$block findBTerm clk] getNet]

# Late clock gates
# The tree builder hangs a clock gate on the tree like a register and builds
# the gated branch below it, so the gate's registers come late by the branch's
# delay: the control clock's registers were 137 ps behind the core clock's
# mean at FF. A gate whose registers' mean is more than 30 ps behind the top's
# moves to the tree net, within 60 um, whose driver is closest to the gate's
# own arrival less its lateness, and stays there only if its registers then
# land closer to the mean than before. Only a gate on the core clock's own
# tree, reached from the clock port through buffers alone, can move: a gate
# behind another gate (the control clock's, above all) would leave that gate
# and change which edges its registers see. In the seventh build's first
# tree the register gate of the AXI read data, 452 ps late behind the control
# clock gate, moved onto the core clock's tree, and sign-off's equivalence
# check found its 32 registers changed.
proc gated_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isSequential] && ![string match {ICG*} [$master getName]] && ![$master isBlock]} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set top_mean [top_register_mean]
set tree_candidates {}
foreach net [tree_nets $port_net_for_gates] {
  set driver [net_driver $net]
  if {$driver ne ""} {
    lappend tree_candidates [list $net [pin_arrival $driver] [[$driver getInst] getLocation]]
  }
}
set core_tree_nets [dict create]
foreach net [tree_nets $port_net_for_gates] {
  dict set core_tree_nets [$net getName] 1
}
set moved_gates 0
set nested_gates 0
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  if {![dict exists $core_tree_nets [[[$inst findITerm CLK] getNet] getName]]} {
    incr nested_gates
    continue
  }
  set registers [gated_registers $gated_net]
  if {![llength $registers]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap iterm $registers {pin_arrival $iterm}]] / [llength $registers]}]
  set late [expr {$mean - $top_mean}]
  if {$late < 30.0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set arrival [pin_arrival $clock_pin]
  set target [expr {$arrival - $late}]
  lassign [$inst getLocation] gate_x gate_y
  set best {}
  set best_score {}
  foreach candidate $tree_candidates {
    lassign $candidate net net_arrival location
    lassign $location x y
    set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    if {$distance > 60.0} {
      continue
    }
    set score [expr {abs($net_arrival + 0.5 * $distance - $target)}]
    if {$best_score eq "" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq "" || $best_score > $late - 15.0} {
    utl::info FLW 977 "[$inst getName] registers [format %.1f $late] ps late, no earlier net near it"
    continue
  }
  set original_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  set moved_mean [expr {[tcl::mathop::+ {*}[lmap iterm $registers {pin_arrival $iterm}]] / [llength $registers]}]
  if {abs($moved_mean - $top_mean) >= $late} {
    $clock_pin disconnect
    $clock_pin connect $original_net
    estimate_parasitics -placement
    utl::info FLW 977 "[$inst getName] registers [format %.1f $late] ps late, [format %.1f [expr {$moved_mean - $top_mean}]] ps on [$best getName], left in place"
    continue
  }
  incr moved_gates
  utl::info FLW 978 "[$inst getName] registers [format %.1f $late] ps late, [format %.1f [expr {$moved_mean - $top_mean}]] ps on [$best getName]"
}
utl::info FLW 979 "$moved_gates clock gates moved to earlier tree nets; $nested_gates behind another gate left"

# Early clock gates
# A gate that the tree builder hung on a short branch brings its registers
# early: the survivor merge's gate left its registers about 100 ps ahead of
# the order queues that feed them, the worst setup endpoint at global route.
# A gate whose registers' mean is more than 30 ps ahead of the top's gets
# BUFx4 stages in front of its clock pin, one at a time, while they are
# still more than 10 ps ahead, eight at most.
set top_mean [top_register_mean]
set delayed_gates 0
set delay_buffers 0
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set clock_pin [$inst findITerm CLK]
  if {$gated_net eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set registers [gated_registers $gated_net]
  if {![llength $registers]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap iterm $registers {pin_arrival $iterm}]] / [llength $registers]}]
  set early [expr {$top_mean - $mean}]
  if {$early < 30.0} {
    continue
  }
  set first_early $early
  set count 0
  lassign [$inst getLocation] gate_x gate_y
  while {$early > 10.0 && $count < 8} {
    insert_stage BUFx4_ASAP7_75t_L [list $clock_pin] [$inst getName]_clock_delay_$count $gate_x $gate_y
    estimate_parasitics -placement
    set mean [expr {[tcl::mathop::+ {*}[lmap iterm $registers {pin_arrival $iterm}]] / [llength $registers]}]
    set early [expr {$top_mean - $mean}]
    incr count
  }
  incr delayed_gates
  incr delay_buffers $count
  utl::info FLW 980 "[$inst getName] registers [format %.1f $first_early] ps early, [format %.1f $early] ps after $count delay buffers"
}
utl::info FLW 981 "$delayed_gates early clock gates delayed by $delay_buffers buffers"

set insertion [insertion_midpoint]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - [ord::microns_to_dbu 2.0]}]
set step [ord::microns_to_dbu 50.0]
set trunk_ends {}
set index 0
foreach entry $::slice_clock_pins {
  lassign $entry pin original
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set length [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  set net [odb::dbNet_create $block slice_clock_$index]
  $net setSigType CLOCK
  $pin connect $net
  set loads [list $pin]
  # Buffers from the pin back to the port, along the vertical run and then the horizontal one
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage - 1) / $stages}]
    set distance [expr {$fraction * $length}]
    set vertical [expr {abs($pin_y - $port_y)}]
    if {$distance <= $vertical} {
      set x $port_x
      set y [expr {$port_y + ($pin_y > $port_y ? 1 : -1) * $distance}]
    } else {
      set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * ($distance - $vertical)}]
      set y $pin_y
    }
    if {$stage == $stages} {
      set x [expr {$pin_x + ($pin_x < $port_x ? 1 : -1) * [ord::microns_to_dbu 3.0]}]
      set y $pin_y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] slice_clock_${index}_$stage]
    [$buffer findITerm Y] connect [[lindex $loads 0] getNet]
    set input_net [expr {$stage == 1 ? $port_net : [odb::dbNet_create $block slice_clock_${index}_${stage}_in]}]
    if {$stage > 1} {
      $input_net setSigType CLOCK
    }
    [$buffer findITerm A] connect $input_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set loads [list [$buffer findITerm A]]
  }
  lappend trunk_ends $pin
  incr index
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set top_mean [top_register_mean]
set slice_latest [tcl::mathfunc::max {*}[lmap pin $trunk_ends {pin_arrival $pin}]]
utl::info FLW 974 "top registers at [format %.1f $top_mean] ps, slice pins up to [format %.1f $slice_latest] ps, slice insertion [format %.1f $insertion] ps"

# Root delay while the latest slice's registers come after the top's
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {![string match slice_clock_* [[$iterm getInst] getName]]} {
    lappend root_loads $iterm
  }
}
set delay_index 0
while {$slice_latest + $insertion > $top_mean + 10.0 && $delay_index < 30} {
  set buffer [insert_stage BUFx4_ASAP7_75t_L $root_loads root_delay_$delay_index $port_x [expr {$port_y - [ord::microns_to_dbu 3.0]}]]
  set root_loads [list [$buffer findITerm A]]
  estimate_parasitics -placement
  set top_mean [top_register_mean]
  incr delay_index
}

# Trunk delay while a slice's registers come before the top's
foreach pin $trunk_ends {
  set count 0
  while {[pin_arrival $pin] + $insertion < $top_mean - 10.0 && $count < 30} {
    set box [$pin getBBox]
    insert_stage BUFx4_ASAP7_75t_L [list $pin] [[$pin getInst] getName]_clock_delay_$count \
      [$box xMin] [$box yMin]
    estimate_parasitics -placement
    incr count
  }
  utl::info FLW 975 "[$pin getName /] at [format %.1f [pin_arrival $pin]] ps with $count delay buffers, registers near [format %.1f [expr {[pin_arrival $pin] + $insertion}]] ps"
}
utl::info FLW 976 "top registers at [format %.1f $top_mean] ps after $delay_index root delay buffers"

# Wide leaves split among clones of their driver (clock slew after routing),
# before the chains follow the leaves
source [file join [file dirname [info script]] clock_leaf_split.tcl]
clock_leaf_split $::env(CLOCK_LEAF_SPAN)
estimate_parasitics -placement

# Chains along the tree
set ::env(SCAN_CHAIN_FILE) $::env(RESULTS_DIR)/scan_chains.txt
set ::env(SCAN_CHAIN_OUTPUT) $::env(RESULTS_DIR)/scan_chains_tree.txt
source [file join [file dirname [info script]] top_scan_restitch.tcl]

# Control clock out of the flow
# The scanned placement's constraints still define ctl_clk, which the flow's
# constraints leave out, and reading those again does not remove it. In this
# two-corner session it took the slow corner's latency at FF (365 ps at the
# gate's output, 201 ps with the fast corner alone), and hold repair strung
# about ten buffers on each path into the AXI read data. It is deleted before
# repair.
set control_clock [get_clocks -quiet ctl_clk]
if {[llength $control_clock]} {
  delete_generated_clock $control_clock
}

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
repair_timing_helper

# Clock cells next to the rails' straps (flow/scripts/clock_cells_fed.tcl)
source [file join [file dirname [info script]] clock_cells_fed.tcl]
clock_cells_fed $::env(TOP_CLOCK_CELL_REACH)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
clock_cells_fed_report $::env(TOP_CLOCK_CELL_REACH)
estimate_parasitics -placement

puts "== after repair on the built tree"
report_wns
report_tns
report_worst_slack -min
report_clock_skew
