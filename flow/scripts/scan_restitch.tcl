# Scan chains stitched again along the built clock tree

# A hop between two flops on one clock leaf shares its whole clock path, so
# reconvergence pessimism gives back the derate and the hop holds at FF with
# about 20 ps to spare. Hops between leaves of different branches have no common
# path below the root and each needed a hold buffer (4,104 of the slice's 7,208
# hops in its third build). The chains are therefore walked leaf by leaf in tree
# order, each leaf nearest first from where the last one ended. Chain lengths,
# heads and tails stay as the scan step left them.
#
# Hooks are sourced inside a procedure, so the order the walk builds is global.
# Sourced in the tree step before timing repair. It reads the scan step's
# chain file (SCAN_CHAIN_FILE) and writes the new order to SCAN_CHAIN_OUTPUT.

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

proc restitch_is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Flops below a clock net
# Each net gets its flops and child nets, and the sum of the positions below it
# so that a child can be visited by its centre.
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
    if {[restitch_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
      lassign [restitch_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      set child [$output getNet]
      if {$child ne "NULL" && $child ne $net} {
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
  }
  set restitch_flops($net) $flops
  set restitch_children($net) $children
  set restitch_sum($net) [list $count $sum_x $sum_y]
}

# Tree order
# At each net the flops and the child branches are taken nearest first, a
# branch by its centre, so a chain finishes one branch before it moves on.
proc restitch_walk {net x y} {
  global restitch_flops restitch_children restitch_sum restitch_order
  set items {}
  foreach inst $restitch_flops($net) {
    lassign [restitch_center $inst] item_x item_y
    lappend items [list flop $inst $item_x $item_y]
  }
  foreach child $restitch_children($net) {
    lassign $restitch_sum($child) count sum_x sum_y
    lappend items [list net $child [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  while {[llength $items]} {
    set best 0
    set best_distance {}
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object item_x item_y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend restitch_order $object
      set x $item_x
      set y $item_y
    } else {
      lassign [restitch_walk $object $x $y] x y
    }
  }
  return [list $x $y]
}

# Buffers that serve only a hop
# Walking back from a scan input, every buffer whose output feeds that input
# alone is removed with the old stitching. The walk stops at a flop, a port's
# buffer or a shared net.
proc restitch_strip {iterm} {
  set removed 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      return $removed
    }
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      return $removed
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $removed
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
      return $removed
    }
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $iterm connect $input
    incr removed
  }
}

# Old chains
set chain_lengths {}
set chain_heads {}
set chain_tails {}
set old_flops {}
set stripped 0
set chain_file [open $::env(SCAN_CHAIN_FILE)]
foreach line [split [string trim [read $chain_file]] "\n"] {
  set names [lrange [regexp -all -inline {\S+} $line] 3 end]
  lappend chain_lengths [llength $names]
  set first [$block findInst [lindex $names 0]]
  set last [$block findInst [lindex $names end]]
  if {$first eq "NULL" || $last eq "NULL"} {
    utl::error FLW 950 "chain file names [lindex $names 0] or [lindex $names end], which the design lacks"
  }
  incr stripped [restitch_strip [$first findITerm SI]]
  lappend chain_heads [[$first findITerm SI] getNet]
  set tail {}
  foreach iterm [[[$last findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![restitch_is_scan_flop [$iterm getInst]]} {
      set tail_net [[$iterm getInst] findITerm Y]
      if {$tail_net ne "NULL" && [$tail_net getNet] ne "NULL" && [llength [[$tail_net getNet] getBTerms]] > 0} {
        set tail $iterm
      }
    }
  }
  if {$tail eq ""} {
    utl::error FLW 951 "no output buffer found after [lindex $names end]"
  }
  lappend chain_tails $tail
  lappend old_flops {*}$names
}
close $chain_file

# Clock tree order
set ::restitch_order {}
set clock_net [[$block findBTerm clk] getNet]
restitch_collect $clock_net
set head_driver [restitch_driver [lindex $chain_heads 0]]
lassign [restitch_center [$head_driver getInst]] start_x start_y
restitch_walk $clock_net $start_x $start_y
if {[llength $::restitch_order] != [llength $old_flops]} {
  utl::error FLW 952 "the clock tree reaches [llength $::restitch_order] scan flops, the chains hold [llength $old_flops]"
}

# Old hops undone
foreach inst $::restitch_order {
  set scan_input [$inst findITerm SI]
  incr stripped [restitch_strip $scan_input]
  $scan_input disconnect
}
foreach tail $chain_tails {
  $tail disconnect
}

# A chain never ends on a register fed straight from an input port, so that
# the reset's boundary register is never the last stage before scan_out.
proc restitch_from_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# New chains
set chain_file [open $::env(SCAN_CHAIN_OUTPUT) w]
set first 0
set same_leaf 0
for {set chain 0} {$chain < [llength $chain_lengths]} {incr chain} {
  set length [lindex $chain_lengths $chain]
  set order [lrange $::restitch_order $first [expr {$first + $length - 1}]]
  incr first $length
  for {set tail [expr {[llength $order] - 1}]} {[restitch_from_port [lindex $order $tail]]} {incr tail -1} {}
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  set net [lindex $chain_heads $chain]
  set previous_clock ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq $previous_clock} {
      incr same_leaf
    }
    set previous_clock $clock
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[string map {. _ [ _ ] _ \\ {} $ _} [$inst getName]]_qn]
      [$inst findITerm QN] connect $net
    }
  }
  [lindex $chain_tails $chain] connect $net
  puts $chain_file "chain $chain [llength $order] [join [lmap inst $order {$inst getName}]]"
}
close $chain_file

# Scan-only outputs left without a load
set dropped 0
foreach inst $::restitch_order {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    $output disconnect
    odb::dbNet_destroy $net
    incr dropped
  }
}
utl::info FLW 953 "chains stitched along the clock tree: [llength $::restitch_order] flops, $same_leaf of [expr {[llength $::restitch_order] - [llength $chain_lengths]}] hops on one clock net, $stripped hop buffers removed, $dropped scan-only outputs dropped"
