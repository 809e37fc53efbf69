# Scan insertion on the placed top: scan flops, and sixteen chains that leave
# the slices and close on the top's own flops

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_PLACED_ODB) $::env(TOP_PLACED_SDC)
set block [ord::get_db_block]

# Clock branches
# A flop is on the control clock when its clock, followed back through the
# inferred clock gates, comes from the gate that the placed design's
# constraints name as the source of ctl_clk. The flow's constraints drop that
# clock until the tree is built, so the gate is found before they are read.
set control_clock [get_clocks -quiet ctl_clk]
set control_gate NULL
if {[llength $control_clock] > 0} {
  set control_pin [get_full_name [lindex [get_property $control_clock sources] 0]]
  set control_gate [$block findInst [string range $control_pin 0 [expr {[string last / $control_pin] - 1}]]]
}
if {$control_gate eq "NULL"} {
  utl::error FLW 944 "no clock gate found for ctl_clk in the placed design's constraints"
}

source $::env(TOP_FLOW_SDC)
orfs_write_sdc $::env(RESULTS_DIR)/3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set chain_count 16
set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

proc micron {value} {
  return [ord::dbu_to_microns $value]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Nearest point of a row to (x, y), for a cell of the given width
# Cells may stand only in the spine, so a cell meant for a pin over a slice
# starts at the spine's edge and the legaliser takes it from there.
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax]
}]

proc row_point {x y width} {
  global row_boxes
  set best {}
  set best_distance {}
  foreach box $row_boxes {
    lassign $box x_min row_y x_max
    set row_x [expr {min(max($x, $x_min), $x_max - $width)}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $row_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

proc place_near {inst x y} {
  $inst setLocation {*}[row_point $x $y [[$inst getMaster] getWidth]]
  $inst setPlacementStatus PLACED
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net behind a port's input buffer, with a buffer added where the port has none
proc buffered_input {port_name} {
  global block buffer_master
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set name [string map {[ _ ] {}} $port_name]
  set net [odb::dbNet_create $block scan_${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_${name}_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  place_near $buffer {*}[pin_center $bterm]
  return $net
}

# Buffer input that takes a chain to its output port
# Placement has given each tied output a tie cell of its own, which gives way
# to a buffer at the pin.
proc output_buffer_input {port_name} {
  global block buffer_master
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set tie [[driver_of $net] getInst]
  if {![string match TIELO* [[$tie getMaster] getName]] || [llength [$net getITerms]] != 1} {
    utl::error FLW 941 "$port_name is not driven by a tie cell of its own"
  }
  odb::dbInst_destroy $tie
  set name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $buffer_master scan_${name}_buffer]
  [$buffer findITerm Y] connect $net
  place_near $buffer {*}[pin_center $bterm]
  return [$buffer findITerm A]
}

# Scan flops
# DFFHQN and SDFH of one drive have the same QN and clock pins, so each flop is
# rebuilt under its own name with the scan twin and keeps its place. The kit's
# scan flops open only on a rising edge, so any other register stops the run.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
    lappend scan_flops $scan_inst
  } elseif {[$master isSequential] && ![string match ICG* $master_name] && ![$master isBlock]} {
    utl::error FLW 942 "[$inst getName] is a $master_name, which has no scan twin"
  }
}
utl::info FLW 943 "[llength $scan_flops] flops swapped for scan flops"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -disallow_one_site_gaps

# Flops of each clock branch
proc clock_branch {inst} {
  global control_gate
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne "NULL"} {
    set source [$driver getInst]
    if {$source eq $control_gate} {
      return control
    }
    set input [expr {[is_buffer $source] ? "A" : "CLK"}]
    set net [[$source findITerm $input] getNet]
  }
  return core
}

set control_flops 0
foreach inst $scan_flops {
  set branch($inst) [clock_branch $inst]
  if {$branch($inst) eq "control"} {
    incr control_flops
  }
}
utl::info FLW 945 "$control_flops flops behind the control clock gate"

# Slice of each chain
# Port scan_in[c] reaches one slice's scan input through the port buffers;
# that slice's scan output of the same index starts the top's part of chain c.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set slice_pin {}
  while {$slice_pin eq ""} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[[$inst getMaster] isBlock]} {
        set slice_pin $iterm
      } elseif {[is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$slice_pin eq "" && $next eq ""} {
      utl::error FLW 946 "scan_in\[$chain\] reaches no slice"
    }
    set net $next
  }
  regexp {\[(\d+)\]} [[$slice_pin getMTerm] getName] -> slice_chain
  set slice($chain) [$slice_pin getInst]
  set slice_out($chain) [$slice($chain) findITerm scan_out\[$slice_chain\]]
  set slice_chain_of($chain) $slice_chain
}

# Chain order
# Flops are cut by height into sixteen bands of equal count. The slices whose
# pins lie in the lower half of the die take the lower eight bands, west and
# east slice in turn. A chain from a west slice crosses its band eastward in
# 3 um columns. A chain from an east slice leaves westward along the upper half
# of its band and comes back along the lower half. Every chain so ends at the
# spine's east edge, where the scan outputs are.
set column_width 3.0
set points {}
foreach inst $scan_flops {
  set box [$inst getBBox]
  lappend points [list $inst [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set points [lsort -real -index 2 $points]

proc column_walk {points westward} {
  global column_width
  set columns [dict create]
  foreach point $points {
    dict lappend columns [expr {int(floor([lindex $point 1] / $column_width))}] $point
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 0
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

set die [$block getDieArea]
set die_center_x [micron [expr {([$die xMin] + [$die xMax]) / 2}]]
set die_center_y [micron [expr {([$die yMin] + [$die yMax]) / 2}]]
set band_chains {}
foreach half {lower upper} {
  set west {}
  set east {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [$slice_out($chain) getBBox]
    set lower [expr {[micron [$box yMin]] < $die_center_y}]
    if {$lower != ($half eq "lower")} {
      continue
    }
    if {[micron [$box xMin]] < $die_center_x} {
      lappend west $chain
    } else {
      lappend east $chain
    }
  }
  if {[llength $west] != [llength $east]} {
    utl::error FLW 947 "the $half half has [llength $west] west and [llength $east] east slice chains"
  }
  foreach west_chain $west east_chain $east {
    lappend band_chains $west_chain $east_chain
  }
}

# A chain never ends on a register fed from an input port, directly or through
# buffers, so that a synchroniser's first stage is never the last stage before
# scan_out.
proc from_port {inst} {
  set net [[$inst findITerm D] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set total [llength $points]
for {set band 0} {$band < $chain_count} {incr band} {
  set chain [lindex $band_chains $band]
  set first [expr {$band * $total / $chain_count}]
  set last [expr {($band + 1) * $total / $chain_count - 1}]
  set members [lrange $points $first $last]
  if {[micron [[$slice_out($chain) getBBox] xMin]] < $die_center_x} {
    set order [column_walk $members 0]
  } else {
    set half [expr {[llength $members] / 2}]
    set order [concat [column_walk [lrange $members $half end] 1] \
      [column_walk [lrange $members 0 [expr {$half - 1}]] 0]]
  }
  set order [lmap point $order {lindex $point 0}]

  # Flops of the control clock are kept together, where the walk first meets
  # one, so that the chain changes branch at most twice.
  set core {}
  set control {}
  set position -1
  foreach inst $order {
    if {$branch($inst) eq "control"} {
      if {$position < 0} {
        set position [llength $core]
      }
      lappend control $inst
    } else {
      lappend core $inst
    }
  }
  if {$position >= 0} {
    set order [concat [lrange $core 0 [expr {$position - 1}]] $control [lrange $core $position end]]
  }

  for {set tail [expr {[llength $order] - 1}]} {[from_port [lindex $order $tail]]} {incr tail -1} {}
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  set chain_order($chain) $order
}

# Stitching
# QN feeds the next flop's scan input, so each stage inverts. A lockup latch,
# open while its clock is low, follows each slice output, since the slice's
# clock tree is not the top's, and stands wherever a chain passes between the
# core and the control clock. It takes the clock of the stage before it, so
# the next stage sees new data only half a cycle after the launching edge.
set enable_net [buffered_input scan_en]
buffered_input test_mode
set latch_total 0

proc lockup_latch {chain index net clock_net x y} {
  global block latch_master
  set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$index]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block scan_lockup_${chain}_${index}_q]
  [$latch findITerm Q] connect $output
  place_near $latch $x $y
  return $latch
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set hop_total 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice_box [$slice_out($chain) getBBox]
  set latch [lockup_latch $chain 0 [$slice_out($chain) getNet] \
    [[$slice($chain) findITerm clk] getNet] [$slice_box xMin] [$slice_box yMin]]
  set latches [list $latch]
  set elements [list $latch]
  set net [[$latch findITerm Q] getNet]
  set previous $latch
  set previous_branch core
  foreach inst $chain_order($chain) {
    set box [$inst getBBox]
    if {$branch($inst) ne $previous_branch} {
      set previous_box [$previous getBBox]
      set latch [lockup_latch $chain [llength $latches] $net [[$previous findITerm CLK] getNet] \
        [expr {([$previous_box xMin] + [$box xMin]) / 2}] [expr {([$previous_box yMin] + [$box yMin]) / 2}]]
      lappend latches $latch
      lappend elements $latch
      set net [[$latch findITerm Q] getNet]
    }
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[string map {. _ [ _ ] _} [$inst getName]]_qn]
      [$inst findITerm QN] connect $net
    }
    lappend elements $inst
    set previous $inst
    set previous_branch $branch($inst)
  }
  [output_buffer_input scan_out\[$chain\]] connect $net
  set flops [llength $chain_order($chain)]
  set hops 0.0
  foreach from [lrange $chain_order($chain) 0 end-1] to [lrange $chain_order($chain) 1 end] {
    set hops [expr {$hops + [micron [expr {abs([[$from getBBox] xMin] - [[$to getBBox] xMin]) \
      + abs([[$from getBBox] yMin] - [[$to getBBox] yMin])}]]}]
  }
  set names [lmap inst $elements {$inst getName}]
  puts $chain_file "chain $chain [$slice($chain) getName] $slice_chain_of($chain) $flops [llength $latches] [join $names]"
  utl::info FLW 948 "chain $chain: [$slice($chain) getName] chain $slice_chain_of($chain), $flops flops,\
 [llength $latches] lockup latches, [format %.0f $hops] um between flops"
  set hop_total [expr {$hop_total + $hops}]
  incr latch_total [llength $latches]
}
close $chain_file
utl::info FLW 949 "chains hold [llength $scan_flops] top flops and $latch_total lockup latches,\
 [format %.0f $hop_total] um between flops"

# Scan enable tree
# A buffer for each 6 um square of scan flops, one for each 30 um square of
# those, and a root, as in the slice; repair left alone strings them in a line.
proc buffer_level {net loads square master_name prefix} {
  global block db
  set bins [dict create]
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set key [list [expr {int([micron [$box xMin]] / $square)}] [expr {int([micron [$box yMin]] / $square)}]]
    dict lappend bins $key $iterm
  }
  set inputs {}
  set index 0
  dict for {key members} $bins {
    set x 0
    set y 0
    foreach iterm $members {
      set box [[$iterm getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set leaf_net [odb::dbNet_create $block ${prefix}_$index]
    set buffer [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_buffer_$index]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$buffer findITerm Y] connect $leaf_net
    [$buffer findITerm A] connect $net
    place_near $buffer [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

set enable_pins [lmap inst $scan_flops {$inst findITerm SE}]
set leaf_inputs [buffer_level $enable_net $enable_pins 6.0 BUFx4_ASAP7_75t_L scan_enable_leaf]
set branch_inputs [buffer_level $enable_net $leaf_inputs 30.0 BUFx8_ASAP7_75t_L scan_enable_branch]
buffer_level $enable_net $branch_inputs 1000.0 BUFx12_ASAP7_75t_L scan_enable_root
utl::info FLW 950 "scan enable tree: [llength $leaf_inputs] leaf and [llength $branch_inputs] branch buffers"

# Legal places
estimate_parasitics -placement
repair_design
detailed_placement -disallow_one_site_gaps
check_placement

report_design_area
report_wns
report_tns
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
write_verilog $::env(RESULTS_DIR)/3_place_scan.v
