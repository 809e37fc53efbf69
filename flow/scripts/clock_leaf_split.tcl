# Wide clock leaves split among clones of their driver
#
# On the slice's release build, routed to its end, sign-off read up to 107 ps
# of clock slew at TT (limit 60 ps) on 216 register clock pins. All of them
# hang on 39 leaf nets of the vertex cache's gated entry trees: a BUFx12
# driving 12 to 19 registers spread over 45 to 70 um (half-perimeter of the
# pins). The routed leaves carry about 3.8 kOhm between driver and far pins
# (wire and the via stacks down to M1), which the flow's estimate on M5 does
# not see (46 ps at most after global route). Over the 744 leaf nets of that
# build the worst slew rose with the pins' span: at most 37 ps up to 35 um,
# 50 ps from 35 to 40 um, and up to 107 ps beyond.
#
# On the release run (commit ffb0ebc) the split took 111 leaves to 273 clones
# and the worst slew to 94.8 ps on 40 pins: the leaves left wide (164 over
# 35 um) each carried one of the tree builder's dummy loads (clkload*), which
# the first version took for a load that is not a register. Dummy loads now
# stay on the driver's net and do not count in the span.
#
# Each leaf net whose register clock pins span more than CLOCK_LEAF_SPAN um
# (half-perimeter) is cut in two at the median of its longer side, again and
# again until every group spans no more. The first group keeps the driver;
# each other group gets a clone of it (same master, same input net), placed
# at the group's centre. The driver also moves to its group's centre. Only
# nets driven by a buffer whose every load is the clock pin of a register
# (not a macro) are touched, so clock gates and macro pins keep their nets.
# The detailed placer legalises the new buffers with the repair's buffers.

proc leaf_split_span {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign $pin iterm x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy]
}

# Groups of pins, each spanning at most limit dbu
proc leaf_split_groups {pins limit} {
  lassign [leaf_split_span $pins] dx dy
  if {$dx + $dy <= $limit || [llength $pins] < 2} {
    return [list $pins]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [leaf_split_groups [lrange $sorted $half end] $limit]]
}

proc leaf_split_centre {pins} {
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign $pin iterm x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $pins]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc clock_leaf_split {span_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $span_um]
  set split_nets 0
  set clones 0
  set widest 0.0
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    set pins {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      # The tree builder's dummy loads (clkload*) stay on the driver's net
      if {[string match {clkload*} [$inst getName]]} {
        continue
      }
      if {![$master isSequential] || [$master isBlock] || [string match {ICG*} [$master getName]]
          || [[$iterm getMTerm] getName] ne "CLK"} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y]
    }
    if {!$leaf || $driver eq "" || [llength $pins] < 2} {
      continue
    }
    if {![string match {BUF*} [[[$driver getInst] getMaster] getName]] || [llength [$net getBTerms]]} {
      continue
    }
    lassign [leaf_split_span $pins] dx dy
    if {$dx + $dy > $limit} {
      lappend candidates [list $net $driver $pins]
      set widest [expr {max($widest, [ord::dbu_to_microns [expr {$dx + $dy}]])}]
    }
  }
  foreach candidate $candidates {
    lassign $candidate net driver pins
    set groups [leaf_split_groups $pins $limit]
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set input_net [[$buffer findITerm A] getNet]
    lassign [leaf_split_centre [lindex $groups 0]] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set part 1
    foreach group [lrange $groups 1 end] {
      set name "[$buffer getName]_split_$part"
      set clone [odb::dbInst_create $block $master $name]
      set clone_net [odb::dbNet_create $block "[$net getName]_split_$part"]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect $input_net
      [$clone findITerm Y] connect $clone_net
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      lassign [leaf_split_centre $group] x y
      $clone setLocation [expr {int($x)}] [expr {int($y)}]
      $clone setPlacementStatus PLACED
      incr clones
      incr part
    }
    incr split_nets
  }
  utl::info FLW 960 "clock leaves over [format %.1f $span_um] um: $split_nets nets (widest [format %.1f $widest] um) split among $clones driver clones"
  return $clones
}
