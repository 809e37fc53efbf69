# Clock cells off the rails' one-sided ends
#
# Inside a row of the spine each stretch of rail is fed by an M5 strap pair
# on either side, at most 2.7 um away. Where a row ends at a memory's halo
# or a slice, the stretch beyond the last pair is fed from one side only, and
# a clock cell there, which switches every cycle, drops the rail the most.
# In the run of commit 3067f6d a leaf buffer (BUFx8) and a delay buffer of the
# tree 2.3 to 4.4 um beyond the last VDD strap beside hierarchical-Z bank 2
# dropped VDD by 1.588% and 1.528% against the top's 1.5%, the worst points of
# the die, while the rail at the strap read about 1.2%.
#
# clock_cells_fed moves every cell that drives a clock net (tree buffers and
# inverters, delay buffers, clock gates) and lies in such a stretch more than
# REACH um from the last strap to just inside that strap, between two pairs,
# or, in a row with one pair only (the spine's narrow strips beside the
# slices and between the memory columns), next to that pair on its own side.
# Its caller legalises afterwards.

proc fed_row_straps {block net_name} {
  set straps {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 990 "no net $net_name for the strap search"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      # The core grid's straps only (0.12 um); the memories' grids lie over
      # the memories, which no row reaches.
      if {[$box getDX] > [ord::microns_to_dbu 0.15] || [$box getDY] <= [$box getDX]} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $straps
}

proc clock_cells_fed {reach} {
  set block [ord::get_db_block]
  set straps [fed_row_straps $block VDD]
  if {![llength $straps]} {
    utl::error FLW 991 "no M5 straps of VDD found"
  }
  set reach_dbu [ord::microns_to_dbu $reach]
  set inside [ord::microns_to_dbu 0.6]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox] [[$row getSite] getWidth]
  }
  set moved 0
  set checked 0
  set single 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
      continue
    }
    if {![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
    if {!$clock_driver} {
      continue
    }
    incr checked
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_box {}
    foreach {candidate site} $rows {
      if {$cy > [$candidate yMin] && $cy < [$candidate yMax] && $cx >= [$candidate xMin] && $cx <= [$candidate xMax]} {
        set row_box $candidate
        set site_width $site
        break
      }
    }
    if {$row_box eq ""} {
      continue
    }
    set left {}
    set right {}
    foreach strap $straps {
      lassign $strap x low high
      if {$low > [$row_box yMin] || $high < [$row_box yMax] || $x < [$row_box xMin] || $x > [$row_box xMax]} {
        continue
      }
      if {$x <= $cx && ($left eq "" || $x > $left)} {
        set left $x
      }
      if {$x >= $cx && ($right eq "" || $x < $right)} {
        set right $x
      }
    }
    if {($left ne "" && $right ne "") || ($left eq "" && $right eq "")} {
      continue
    }
    set half [expr {[$box getDX] / 2}]
    if {$left ne ""} {
      set distance [expr {$cx - $left}]
      set target [expr {$left - $inside - $half}]
      set other [lsearch -exact [lmap strap $straps {expr {[lindex $strap 0] < $left && [lindex $strap 1] <= [$row_box yMin] && [lindex $strap 2] >= [$row_box yMax] && [lindex $strap 0] >= [$row_box xMin]}}] 1]
    } else {
      set distance [expr {$right - $cx}]
      set target [expr {$right + $inside + $half}]
      set other [lsearch -exact [lmap strap $straps {expr {[lindex $strap 0] > $right && [lindex $strap 1] <= [$row_box yMin] && [lindex $strap 2] >= [$row_box yMax] && [lindex $strap 0] <= [$row_box xMax]}}] 1]
    }
    if {$distance <= $reach_dbu} {
      continue
    }
    if {$other < 0} {
      # One pair in the row: the cell comes next to it on its own side
      set target [expr {$left ne "" ? $left + $inside + $half : $right - $inside - $half}]
      incr single
    }
    set x [expr {$target - $half}]
    set x [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site_width) * $site_width}]
    utl::info FLW 992 [format "%s (%s) %.2f um beyond the last VDD strap at (%.2f, %.2f): to x = %.2f" \
      [$inst getName] [$master getName] [ord::dbu_to_microns $distance] \
      [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [ord::dbu_to_microns $x]]
    $inst setLocation $x [lindex [$inst getLocation] 1]
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 994 "$moved of $checked clock cells moved off one-sided rail ends (reach $reach um), $single of them beside the only pair of their row"
  return $moved
}

# Clock cells still beyond the reach after legalisation
proc clock_cells_fed_report {reach} {
  set block [ord::get_db_block]
  set straps [fed_row_straps $block VDD]
  set reach_dbu [ord::microns_to_dbu $reach]
  set left_over 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
    if {!$clock_driver || [$master isSequential] && ![string match ICG* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {!($cy > [$row_box yMin] && $cy < [$row_box yMax] && $cx >= [$row_box xMin] && $cx <= [$row_box xMax])} {
        continue
      }
      set left {}
      set right {}
      foreach strap $straps {
        lassign $strap x low high
        if {$low > [$row_box yMin] || $high < [$row_box yMax] || $x < [$row_box xMin] || $x > [$row_box xMax]} {
          continue
        }
        if {$x <= $cx && ($left eq "" || $x > $left)} { set left $x }
        if {$x >= $cx && ($right eq "" || $x < $right)} { set right $x }
      }
      if {($left eq "") != ($right eq "")} {
        set distance [expr {$left ne "" ? $cx - $left : $right - $cx}]
        if {$distance > $reach_dbu} {
          incr left_over
          utl::info FLW 995 [format "%s still %.2f um beyond the last VDD strap at (%.2f, %.2f)" [$inst getName] \
            [ord::dbu_to_microns $distance] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
        }
      }
      break
    }
  }
  utl::info FLW 996 "$left_over clock cells beyond the reach after legalisation"
  return $left_over
}
