# Scan insertion on the placed slice: scan flops and four chains stitched by location

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLICE_PLACED_ODB) $::env(SLICE_PLACED_SDC)
source $::env(SLICE_FLOW_SDC)
orfs_write_sdc $::env(RESULTS_DIR)/3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]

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

# Net behind a port's input buffer, with a buffer added where the port has none
proc buffered_input {port_name} {
  global block buffer_master
  set port_net [[$block findBTerm $port_name] getNet]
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
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}] [$box yMin]
  $buffer setPlacementStatus PLACED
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
    utl::error FLW 931 "$port_name is not driven by a tie cell of its own"
  }
  odb::dbInst_destroy $tie
  set name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $buffer_master scan_${name}_buffer]
  [$buffer findITerm Y] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

source [file join [file dirname [info script]] scan_swap.tcl]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -disallow_one_site_gaps

# Chain order
# Flops are split by height into four bands of equal count, chain 0 lowest.
# Each chain leaves the east pins along the upper half of its band, westward
# in columns, and comes back along the lower half, so every hop is short.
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

# A chain never ends on a register fed straight from an input port, so that
# the reset's boundary register is never the last stage before scan_out.
proc from_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {[llength [$net getBTerms]] > 0}]
}

set total [llength $points]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band [lrange $points $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat [column_walk [lrange $band $half end] 1] [column_walk [lrange $band 0 [expr {$half - 1}]] 0]]
  set order [lmap point $order {lindex $point 0}]
  for {set tail [expr {[llength $order] - 1}]} {[from_port [lindex $order $tail]]} {incr tail -1} {}
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  lappend chains $order
}

# Stitching
# QN feeds the next flop's scan input, so each stage inverts and a chain of odd
# length gives back its pattern inverted.
set enable_net [buffered_input scan_en]
buffered_input test_mode
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set hop_total 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set net [buffered_input scan_in\[$chain\]]
  set previous {}
  set hops 0.0
  foreach inst $order {
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[string map {. _ [ _ ] _} [$inst getName]]_qn]
      [$inst findITerm QN] connect $net
    }
    if {$previous ne ""} {
      set hops [expr {$hops + [micron [expr {abs([$previous xMin] - [[$inst getBBox] xMin]) \
        + abs([$previous yMin] - [[$inst getBBox] yMin])}]]}]
    }
    set previous [$inst getBBox]
  }
  [output_buffer_input scan_out\[$chain\]] connect $net
  puts $chain_file "chain $chain [llength $order] [join [lmap inst $order {$inst getName}]]"
  utl::info FLW 934 "chain $chain: [llength $order] flops, [format %.0f $hops] um between flops"
  set hop_total [expr {$hop_total + $hops}]
}
close $chain_file
utl::info FLW 935 "chains hold [llength $scan_flops] flops, [format %.0f $hop_total] um between flops"

# Scan enable tree
# Repair left to slew strings the enable's buffers in one long line, and a
# fanout limit would rebuffer every wide net of the design, so the tree is
# built here: a buffer for each 6 um square of scan flops, one for each 30 um
# square of those, and a root.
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
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

set enable_pins [lmap inst $scan_flops {$inst findITerm SE}]
set leaf_inputs [buffer_level $enable_net $enable_pins 6.0 BUFx4_ASAP7_75t_L scan_enable_leaf]
set branch_inputs [buffer_level $enable_net $leaf_inputs 30.0 BUFx8_ASAP7_75t_L scan_enable_branch]
buffer_level $enable_net $branch_inputs 1000.0 BUFx12_ASAP7_75t_L scan_enable_root
utl::info FLW 936 "scan enable tree: [llength $leaf_inputs] leaf and [llength $branch_inputs] branch buffers"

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
