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
#
# clock_leaf_parents_up then gives each net that now drives clones of a split
# leaf a BUFx12 driver of its own flavour: on a trial from the release run's
# placement the parent of a split vertex-cache entry, a BUFx8 driving 13
# clones spread over 75 um, read 0.558 ns of slew at SS at the clones' inputs
# (limit 0.32), with 25 such pins over in all. Splitting those parents too
# (the same split one level up) took one entry's registers from 331 ps to
# 614 ps of clock latency on the flow's estimate, and was left out.
#
# With CLOCK_LEAF_SIZED = 1, the driver and each clone are sized to their
# share of the leaf's registers: the smallest buffer of CTS_BUF_LIST whose drive (the x number)
# is at least the driver's times the share. A leaf of 19 registers under a
# BUFx12 cut in three gets three BUFx4. The tree builder balanced the leaf
# at its old drive per load, so each part keeps its delay within the tree,
# and its parent's load grows by little. With every part at the driver's
# size (commit 07988e0) the split closed the clock slew, but the slice's
# port registers spread to 61.3 ps from their mean at SS (limit 47.6), one
# scan hop missed hold by 14.6 ps at FF, and the top missed hold by up to
# 22.95 ps on one slice's outputs.

proc leaf_split_drive {master} {
  if {[regexp {^BUFx(\d+)} [$master getName] -> drive]} {
    return $drive
  }
  return 0
}

# The smallest listed buffer with at least the drive wanted
proc leaf_split_master {wanted} {
  set best {}
  set largest {}
  foreach name $::env(CTS_BUF_LIST) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 961 "clock buffer $name not found"
    }
    set drive [leaf_split_drive $master]
    if {$largest eq "" || $drive > [leaf_split_drive $largest]} {
      set largest $master
    }
    if {$drive >= $wanted && ($best eq "" || $drive < [leaf_split_drive $best])} {
      set best $master
    }
  }
  return [expr {$best eq "" ? $largest : $best}]
}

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

proc leaf_split_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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

proc clock_leaf_parents_up {} {
  set db [ord::get_db]
  set parents [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {*_split_*} [$inst getName]] || ![string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }
    set driver [leaf_split_net_driver $input]
    if {$driver ne ""} {
      dict set parents [[$driver getInst] getName] [$driver getInst]
    }
  }
  set resized 0
  dict for {name parent} $parents {
    set master [[$parent getMaster] getName]
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> drive flavour] && $drive < 12} {
      set bigger [$db findMaster BUFx12_ASAP7_75t_$flavour]
      if {$bigger ne "NULL"} {
        $parent swapMaster $bigger
        incr resized
      }
    }
  }
  utl::info FLW 958 "[dict size $parents] parents of split leaves, $resized of them resized to BUFx12"
}

proc clock_leaf_split {span_um {kind register}} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $span_um]
  set split_nets 0
  set clones 0
  set resized 0
  set sizes [dict create]
  set widest 0.0
  set candidates {}
  set clock_nets 0
  set leaf_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr clock_nets
    set driver {}
    set pins {}
    set leaf 1
    set has_clone 0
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
      if {$kind eq "register"} {
        if {![$master isSequential] || [$master isBlock] || [string match {ICG*} [$master getName]]
            || [[$iterm getMTerm] getName] ne "CLK"} {
          set leaf 0
          break
        }
      } elseif {![string match {BUF*} [$master getName]] || [[$iterm getMTerm] getName] ne "A"} {
        set leaf 0
        break
      } elseif {[string match {*_split_*} [$inst getName]]} {
        set has_clone 1
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y]
    }
    if {!$leaf || $driver eq "" || [llength $pins] < 2 || ($kind eq "buffer" && !$has_clone)} {
      continue
    }
    # One level up, only the first buffer under a clock gate: the gated
    # trees' own parents, never the main tree's trunks
    if {$kind eq "buffer"} {
      set above [[[$driver getInst] findITerm A] getNet]
      set gate [expr {$above eq "NULL" ? "" : [leaf_split_net_driver $above]}]
      if {$gate eq "" || ![string match {ICG*} [[[$gate getInst] getMaster] getName]]} {
        continue
      }
    }
    if {![string match {BUF*} [[[$driver getInst] getMaster] getName]] || [llength [$net getBTerms]]} {
      continue
    }
    incr leaf_nets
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
    set drive [leaf_split_drive $master]
    set total [llength $pins]
    set input_net [[$buffer findITerm A] getNet]
    lassign [leaf_split_centre [lindex $groups 0]] x y
    set sized [expr {[info exists ::env(CLOCK_LEAF_SIZED)] && $::env(CLOCK_LEAF_SIZED)}]
    set first_master [expr {$sized ? [leaf_split_master [expr {double($drive) * [llength [lindex $groups 0]] / $total}]] : $master}]
    if {$first_master ne $master} {
      $buffer swapMaster $first_master
      incr resized
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set part 1
    foreach group [lrange $groups 1 end] {
      set name "[$buffer getName]_split_$part"
      set clone_master [expr {$sized ? [leaf_split_master [expr {double($drive) * [llength $group] / $total}]] : $master}]
      dict incr sizes [$clone_master getName]
      set clone [odb::dbInst_create $block $clone_master $name]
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
  utl::info FLW 963 "$clock_nets clock nets, $leaf_nets of them ${kind} loads alone under a buffer"
  utl::info FLW 960 "clock nets of $kind loads over [format %.1f $span_um] um: $split_nets nets (widest [format %.1f $widest] um) split among $clones driver clones"
  utl::info FLW 962 "split leaves sized to their share: $resized drivers resized, clones [join [lmap {name count} $sizes {string cat $name " " $count}] {, }]"
  return $clones
}

# One buffer level under the wide parents of split leaves
#
# After the split, the first buffer under each vertex-cache entry's clock
# gate drives the 11 to 17 clones of that entry's leaves, spread over the
# whole cache (100 to 130 um, half-perimeter). In the run of commit 012cffe
# sign-off read 126 to 357 ps of slew at SS on the clones' inputs of these
# 64 nets (limit 320 ps), with about the same span and 57 to 61 fF each: the
# two worst carried 4.2 kOhm from the driver to their farthest clone against
# 2.4 to 2.7 kOhm on the others, on routes of the same length and layers, so
# the route's shape decides it. A larger driver left 338 ps, and double
# spacing did not help. Cloning the parent on the gate's net (the same split
# one level up) loads the gate (ICGx1) with the clones' spread and took one
# entry's registers from 331 to 614 ps of latency on the flow's estimate.
#
# clock_parent_levels cuts each such net whose clones span more than span_um
# into groups of at most that span, as the leaf split does, and puts a new
# buffer of the driver's master at each group's centre, between the driver
# and the group. The driver keeps its place beside the gate and now drives
# only the new buffers; the tree builder's dummy loads stay on its net. Each
# register of these entries gets one buffer more, and
# timing repair, which follows, sees it.
proc clock_parent_levels {span_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $span_um]
  set candidates {}
  set parents 0
  set widest 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [leaf_split_net_driver $net]
    if {$driver eq "" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pins {}
    set buffers_only 1
    set has_clone 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match {clkload*} [$inst getName]]} {
        continue
      }
      if {![string match {BUF*} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
        set buffers_only 0
        break
      }
      if {[string match {*_split_*} [$inst getName]]} {
        set has_clone 1
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y]
    }
    if {!$buffers_only || !$has_clone || [llength $pins] < 2} {
      continue
    }
    # Only the first buffer under a clock gate
    set above [[[$driver getInst] findITerm A] getNet]
    set gate [expr {$above eq "NULL" ? "" : [leaf_split_net_driver $above]}]
    if {$gate eq "" || ![string match {ICG*} [[[$gate getInst] getMaster] getName]]} {
      continue
    }
    incr parents
    lassign [leaf_split_span $pins] dx dy
    if {$dx + $dy > $limit} {
      lappend candidates [list $net $driver $pins]
      set widest [expr {max($widest, [ord::dbu_to_microns [expr {$dx + $dy}]])}]
    }
  }
  set buffers 0
  foreach candidate $candidates {
    lassign $candidate net driver pins
    set groups [leaf_split_groups $pins $limit]
    set master [[$driver getInst] getMaster]
    set part 1
    foreach group $groups {
      set name "[[$driver getInst] getName]_level_$part"
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block "[$net getName]_level_$part"]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      lassign [leaf_split_centre $group] x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      incr buffers
      incr part
    }
  }
  utl::info FLW 964 "$parents parents of split leaves under a clock gate, [llength $candidates] over [format %.1f $span_um] um (widest [format %.1f $widest] um) given $buffers buffers one level down"
  return $buffers
}
