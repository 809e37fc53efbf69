# Spine fence for global placement

# The slices are fixed blocks that the placer counts at exactly its target
# density, and they flank the spine with 122 um of area that has no rows.
# Cells pushed off the spine's edge meet no counter-force there, so late in
# global placement the density term drove them onto the slices and the
# placement diverged, at every target density tried. Every movable cell is
# fenced into the spine while global placement runs, and
# top_place_release.tcl lifts the fence before legalisation.
set block [ord::get_db_block]
set die [$block getDieArea]

# Rows' extent
set rows [$block getRows]
set west_edge [$die xMax]
set east_edge [$die xMin]
foreach row $rows {
  set box [$row getBBox]
  set west_edge [expr {min($west_edge, [$box xMin])}]
  set east_edge [expr {max($east_edge, [$box xMax])}]
}

# Port buffers beside their pins
# The flow would buffer the ports after this hook, too late to join the
# fence. In timing-driven mode its removal of the synthesis buffers also
# follows the hook and would take the port buffers out again. So the
# synthesis buffers go first, and each port buffer is held in the free row
# spot nearest its pin until the fence is lifted. Held cells are not
# removed, while a dont-touch buffer stopped timing-driven repair (RSZ-3006).
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(GPL_TIMING_DRIVEN)} {
  remove_buffers
}
buffer_ports

proc free_spot {spans low high target width step} {
  set target [expr {min(max($target, $low), $high - $width)}]
  set target [expr {$low + round(double($target - $low) / $step) * $step}]
  for {set k 0} {$k < 400} {incr k} {
    foreach x [list [expr {$target + $k * $step}] [expr {$target - $k * $step}]] {
      if {$x < $low || $x + $width > $high} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return {}
}

set site_width [[[lindex $rows 0] getSite] getWidth]
set taken [dict create]
set ::port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set width [[$buffer getMaster] getWidth]
    set best {}
    foreach row $rows {
      set box [$row getBBox]
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      set spans [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
      set x [free_spot $spans [$box xMin] [$box xMax] $pin_x $width $site_width]
      if {$x eq ""} {
        continue
      }
      set cost [expr {$distance + abs($x - $pin_x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
    lassign $best cost row x
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    dict lappend taken $row [list $x [expr {$x + $width}]]
    lappend ::port_buffers $buffer
  }
}
utl::info FLW 935 "[llength $::port_buffers] port buffers held beside their pins"

# Fence
set spine [odb::dbRegion_create $block spine]
odb::dbBox_create $spine $west_edge [$die yMin] $east_edge [$die yMax]
set ::spine_group [odb::dbGroup_create $spine spine]

# The placer counts only a fence's own members as obstacles in it, so the
# memories and tap cells join the fence too.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isFixed] || ([$box xMin] >= $west_edge && [$box xMax] <= $east_edge)} {
    $::spine_group addInst $inst
  }
}
utl::info FLW 933 "[llength [$::spine_group getInsts]] instances fenced in the spine"

# Row-free strips inside the fence
# Inside a fence the placer takes no account of rows, only of blockages, so
# the macro halos, the gaps between stacked memories and the die's south edge
# are blocked while it runs. Otherwise it counts about 13% more room than the rows
# hold and fills the halos, which legalisation then pushes into the channels.
set row_height [[[lindex $rows 0] getSite] getHeight]
set spans [dict create]
foreach row $rows {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set macros {}
foreach inst [$::spine_group getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set open_strips [dict create]
set ::fence_blockages {}
for {set y [$die yMin]} {$y < [$die yMax]} {incr y $row_height} {
  set covered [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
  foreach box $macros {
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      lappend covered [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  set x $west_edge
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span low high
    if {$low > $x} {
      lappend gaps [list $x $low]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < $east_edge} {
    lappend gaps [list $x $east_edge]
  }

  # A strip grows while the same gap repeats in the next row
  set still_open [dict create]
  foreach gap $gaps {
    set start [expr {[dict exists $open_strips $gap] ? [dict get $open_strips $gap] : $y}]
    dict set still_open $gap $start
  }
  dict for {gap start} $open_strips {
    if {![dict exists $still_open $gap]} {
      lassign $gap low high
      lappend ::fence_blockages [odb::dbBlockage_create $block $low $start $high $y]
    }
  }
  set open_strips $still_open
}
dict for {gap start} $open_strips {
  lassign $gap low high
  lappend ::fence_blockages [odb::dbBlockage_create $block $low $start $high [$die yMax]]
}

set strip_area 0
foreach blockage $::fence_blockages {
  set box [$blockage getBBox]
  set strip_area [expr {$strip_area + double([$box getDX]) * [$box getDY]}]
}
utl::info FLW 934 [format "%d row-free strips in the spine, %.1f um2" \
  [llength $::fence_blockages] [expr {$strip_area / [$block getDbUnitsPerMicron] ** 2}]]
