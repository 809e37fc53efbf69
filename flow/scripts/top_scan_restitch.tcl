# Top scan chains stitched again along the built clock tree

# A hop between two flops on one clock net holds at FF, because clock
# reconvergence pessimism removal gives back the derate over the whole shared
# path. A hop between branches shares only the root and needs a hold buffer,
# and the scan step's chains, cut in bands by height, cross branches on two
# hops in three. The top's flops are therefore dealt again in tree order.
# Chain lengths, heads (the lockup latch behind each slice) and tails (the
# scan_out buffers) stay, and each segment between lockup latches keeps its
# clock, so the lockups still stand where a chain changes between the core
# and the control clock.

set block [ord::get_db_block]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc restitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc restitch_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc restitch_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Clock gate nearest the root on a flop's clock path
proc restitch_root_gate {inst} {
  set gate ""
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [restitch_driver $net]] ne ""} {
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $source
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return $gate
}

# Buffers that serve only a hop
# From a scan input back, each buffer whose output feeds that pin alone goes.
# The walk stops at a flop, a latch, a port or a net with other loads.
proc restitch_strip {iterm} {
  set removed 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      return $removed
    }
    set driver [restitch_driver $net]
    if {$driver eq "" || ![restitch_is_buffer [$driver getInst]]} {
      return $removed
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
      return $removed
    }
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $input
    incr removed
  }
}

# Hops of chains given as lists of flops: how many stay on one clock net, and
# their length in um from corner to corner, as the scan step measures it
proc restitch_hops {orders} {
  set same_net 0
  set hops 0
  set length 0
  foreach order $orders {
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
        incr same_net
      }
      incr hops
      set length [expr {$length + [restitch_distance [$from getLocation] [$to getLocation]]}]
    }
  }
  return [list $same_net $hops [ord::dbu_to_microns $length]]
}

# Old chains
# The first lockup latch of a chain follows the slice and starts the core
# clock's segment; each further one changes clock.
set chain_file [open $::env(SCAN_CHAIN_FILE)]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file

set segment_count 0
set chain_words {}
set old_orders {}
set old_last {}
foreach line $chain_lines {
  set words [regexp -all -inline {\S+} $line]
  lassign [lrange $words 1 3] chain slice slice_chain
  lappend chain_words [list $chain $slice $slice_chain]
  set clock_kind control
  set flops {}
  foreach name [lrange $words 6 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 954 "chain $chain names $name, which the design lacks"
    }
    if {[restitch_is_flop $inst]} {
      lappend segment_flops($segment_count) $inst
      lappend flops $inst
      continue
    }
    set clock_kind [expr {$clock_kind eq "core" ? "control" : "core"}]
    incr segment_count
    set segment_chain($segment_count) $chain
    set segment_kind($segment_count) $clock_kind
    set segment_latch($segment_count) $inst
    set segment_flops($segment_count) {}
  }
  lappend old_orders $flops
  lappend old_last [lindex $flops end]
}

# Every control segment's flops must sit behind one clock gate that no core
# flop passes through.
set control_gate ""
for {set segment 1} {$segment <= $segment_count} {incr segment} {
  foreach inst $segment_flops($segment) {
    set flop_kind($inst) $segment_kind($segment)
    if {$segment_kind($segment) eq "control" && $control_gate eq ""} {
      set control_gate [restitch_root_gate $inst]
    }
  }
}
foreach inst [array names flop_kind] {
  set behind [expr {$control_gate ne "" && [restitch_root_gate $inst] eq $control_gate}]
  if {$behind != ($flop_kind($inst) eq "control")} {
    utl::error FLW 955 "[$inst getName] is on a $flop_kind($inst) segment but [expr {$behind ? {behind} : {not behind}}] the control clock gate"
  }
}

lassign [restitch_hops $old_orders] old_same old_hops old_length
utl::info FLW 956 "scan step's chains on the built tree: $old_same of $old_hops hops on one clock net, [format %.0f $old_length] um between flops"

# Tails
# Each scan_out port is followed back through its buffers to the chain's
# last flop. The buffer input on that flop's output becomes the new tail.
set tails {}
foreach words $chain_words last $old_last {
  set chain [lindex $words 0]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  while 1 {
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      utl::error FLW 957 "scan_out\[$chain\] does not lead back to [$last getName]"
    }
    set inst [$driver getInst]
    if {$inst eq $last} {
      break
    }
    if {![restitch_is_buffer $inst] || [llength [$net getITerms]] != [expr {$tail eq "" ? 1 : 2}]} {
      utl::error FLW 957 "scan_out\[$chain\] does not lead back to [$last getName]"
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  lappend tails $tail
}

# Tree order
# Every net below the clock port holds its flops and child branches, with the
# sum of the flop centres below it, so a branch can be visited by its centre.
proc restitch_collect {net} {
  global restitch_flops restitch_children restitch_sum
  set flops {}
  set children {}
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[restitch_is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
      lassign [restitch_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      set child [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$child eq "NULL" || $child eq $net} {
        continue
      }
      restitch_collect $child
      lassign $restitch_sum($child) child_count child_x child_y
      if {$child_count > 0} {
        lappend children $child
        incr count $child_count
        set sum_x [expr {$sum_x + $child_x}]
        set sum_y [expr {$sum_y + $child_y}]
      }
    }
  }
  set restitch_flops($net) $flops
  set restitch_children($net) $children
  set restitch_sum($net) [list $count $sum_x $sum_y]
}

# At each net the flops and branches are taken nearest first from where the
# walk stands, so a chain finishes a branch before it moves to the next.
proc restitch_walk {net x y} {
  global restitch_flops restitch_children restitch_sum restitch_order
  set items {}
  foreach inst $restitch_flops($net) {
    lappend items [list flop $inst {*}[restitch_center $inst]]
  }
  foreach child $restitch_children($net) {
    lassign $restitch_sum($child) count sum_x sum_y
    lappend items [list net $child [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] type object item_x item_y
    set items [lreplace $items $best $best]
    if {$type eq "flop"} {
      lappend restitch_order $object
      set x $item_x
      set y $item_y
    } else {
      lassign [restitch_walk $object $x $y] x y
    }
  }
  return [list $x $y]
}

set ::restitch_order {}
set clock_net [[$block findBTerm clk] getNet]
restitch_collect $clock_net
restitch_walk $clock_net {*}[restitch_center $segment_latch(1)]
if {[llength $::restitch_order] != [llength [array names flop_kind]]} {
  utl::error FLW 958 "the clock tree reaches [llength $::restitch_order] scan flops, the chains hold [llength [array names flop_kind]]"
}

# Segments filled
# The control segments take the control flops in tree order, in chain order.
# The core flops are dealt in tree order: each run goes to the segment, of
# those left, whose head stands nearest its first flop. A core segment after a
# control one starts where that one ends.
set core_order {}
set control_order {}
foreach inst $::restitch_order {
  if {$flop_kind($inst) eq "core"} {
    lappend core_order $inst
  } else {
    lappend control_order $inst
  }
}

set open_segments {}
set first 0
for {set segment 1} {$segment <= $segment_count} {incr segment} {
  set length [llength $segment_flops($segment)]
  if {$segment_kind($segment) eq "control"} {
    set new_flops($segment) [lrange $control_order $first [expr {$first + $length - 1}]]
    incr first $length
  } elseif {$length > 0} {
    lappend open_segments $segment
  } else {
    set new_flops($segment) {}
  }
}

proc restitch_head {segment} {
  upvar segment_chain segment_chain segment_kind segment_kind segment_latch segment_latch new_flops new_flops
  set previous [expr {$segment - 1}]
  if {[info exists segment_chain($previous)] && $segment_chain($previous) == $segment_chain($segment)
      && $segment_kind($previous) eq "control" && [llength $new_flops($previous)] > 0} {
    return [restitch_center [lindex $new_flops($previous) end]]
  }
  return [restitch_center $segment_latch($segment)]
}

set first 0
while {[llength $open_segments]} {
  set start [restitch_center [lindex $core_order $first]]
  set best ""
  set best_distance ""
  foreach segment $open_segments {
    set distance [restitch_distance [restitch_head $segment] $start]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $segment
      set best_distance $distance
    }
  }
  set length [llength $segment_flops($best)]
  set new_flops($best) [lrange $core_order $first [expr {$first + $length - 1}]]
  incr first $length
  set open_segments [lsearch -all -inline -not -exact $open_segments $best]
}

# A chain never ends on a register fed from an input port, directly or
# through buffers, so a synchroniser's first stage never comes last before
# scan_out. The last flop that is not is moved to the end.
proc restitch_from_port {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [restitch_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

for {set segment 1} {$segment <= $segment_count} {incr segment} {
  set next [expr {$segment + 1}]
  if {[info exists segment_chain($next)] && $segment_chain($next) == $segment_chain($segment)} {
    continue
  }
  set order $new_flops($segment)
  if {![llength $order]} {
    continue
  }
  for {set last [expr {[llength $order] - 1}]} {$last > 0 && [restitch_from_port [lindex $order $last]]} {incr last -1} {}
  set new_flops($segment) [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# Old hops undone
set stripped 0
foreach inst [array names flop_kind] {
  set pin [$inst findITerm SI]
  incr stripped [restitch_strip $pin]
  $pin disconnect
}
for {set segment 2} {$segment <= $segment_count} {incr segment} {
  if {$segment_chain([expr {$segment - 1}]) == $segment_chain($segment)} {
    set pin [$segment_latch($segment) findITerm D]
    incr stripped [restitch_strip $pin]
    $pin disconnect
  }
}
foreach tail $tails {
  $tail disconnect
}

# New chains
# A lockup latch inside a chain takes the clock net of the flop before it,
# as in the scan step, and moves beside that flop, into the span of the leaf
# that clocks it. Halfway between its neighbours, as before, scan_lockup_2_1
# of the run of commit 6cdb65b stood about 100 um from the rest of its leaf
# (an order queue's registers) and read 69.3 ps of clock slew at TT in
# sign-off (limit 60); the long hop is now a scan data wire after the latch.
proc restitch_output {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[string map {. _ [ _ ] _ \\ {} $ _} [$inst getName]]_qn]
    [$inst findITerm QN] connect $net
  }
  return $net
}

set new_orders {}
set moved_latches 0
for {set segment 1} {$segment <= $segment_count} {incr segment} {
  set chain $segment_chain($segment)
  set latch $segment_latch($segment)
  if {![info exists chain_members($chain)]} {
    set chain_members($chain) {}
    set chain_flops($chain) {}
    set chain_latches($chain) 0
  } else {
    set previous [lindex $chain_members($chain) end]
    [$latch findITerm D] connect $chain_net($chain)
    set clock_pin [$latch findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$previous findITerm CLK] getNet]
    set next [lindex $new_flops($segment) 0]
    if {$next ne ""} {
      lassign [$previous getLocation] x1 y1
      $latch setLocation $x1 $y1
      $latch setPlacementStatus PLACED
      incr moved_latches
    }
  }
  lappend chain_members($chain) $latch
  incr chain_latches($chain)
  set net [[$latch findITerm Q] getNet]
  foreach inst $new_flops($segment) {
    [$inst findITerm SI] connect $net
    set net [restitch_output $inst]
    lappend chain_members($chain) $inst
    lappend chain_flops($chain) $inst
  }
  set chain_net($chain) $net
}

set output [open $::env(SCAN_CHAIN_OUTPUT) w]
foreach words $chain_words tail $tails {
  lassign $words chain slice slice_chain
  $tail connect $chain_net($chain)
  lappend new_orders $chain_flops($chain)
  puts $output "chain $chain $slice $slice_chain [llength $chain_flops($chain)] $chain_latches($chain) [join [lmap inst $chain_members($chain) {$inst getName}]]"
}
close $output

# Scan-only outputs left without a load
set dropped 0
foreach inst [array names flop_kind] {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    $pin disconnect
    odb::dbNet_destroy $net
    incr dropped
  }
}

lassign [restitch_hops $new_orders] new_same new_hops new_length
utl::info FLW 959 "chains along the clock tree: $new_same of $new_hops hops on one clock net, [format %.0f $new_length] um between flops;\
 $stripped hop buffers removed, $moved_latches lockup latches moved, $dropped scan-only outputs dropped"
