# Rows filled before detailed routing

# The cell list keeps no one-site filler, so every kept filler and decap is an
# even number of sites wide but TAPCELL_WITH_FILLER, which is three. An odd gap
# takes one of those and the rest goes to decaps and fillers. A one-site gap
# cannot be filled at all, so its neighbour moves by one site first; routing
# has not started, and the global-route guides still cover the moved pins.
# Filling before the router also lets it see every row as it will be drawn.

set block [ord::get_db_block]
set db [ord::get_db]
set flavour $::env(FILL_FLAVOUR)
set odd_master [$db findMaster TAPCELL_WITH_FILLER_ASAP7_75t_$flavour]
set even_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER} {
  set master [$db findMaster ${name}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 961 "fill cell ${name}_ASAP7_75t_$flavour is not in the library"
  }
  lappend even_masters $master
}
if {$odd_master eq "NULL"} {
  utl::error FLW 962 "TAPCELL_WITH_FILLER_ASAP7_75t_$flavour is not in the library"
}

set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

# Occupied intervals of each row, in sites from the row's start
set by_height [dict create]
foreach row $rows {
  dict lappend by_height [[$row getBBox] yMin] $row
}
set spans [dict create]
set single_row [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set height_in_rows [expr {([$box yMax] - [$box yMin] + $row_height - 1) / $row_height}]
  foreach y [dict keys $by_height] {
    if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    foreach row [dict get $by_height $y] {
      set row_box [$row getBBox]
      if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} {
        continue
      }
      set start [expr {([$box xMin] - [$row_box xMin]) / $site_width}]
      set end [expr {([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width}]
      dict lappend spans $row [list $start $end $inst]
    }
  }
  set movable [expr {[$inst getPlacementStatus] eq "PLACED" && $height_in_rows == 1 && ![[$inst getMaster] isBlock]}]
  dict set single_row $inst $movable
}

proc shift {inst sites} {
  global site_width
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $sites * $site_width}] $y
}

# One-site gaps
set moved 0
foreach row $rows {
  if {![dict exists $spans $row]} {
    continue
  }
  set sites [$row getSiteCount]
  set items [lsort -integer -index 0 [dict get $spans $row]]
  set attempts 0
  set index 0
  while {$index <= [llength $items]} {
    set left_end [expr {$index == 0 ? 0 : [lindex $items [expr {$index - 1}] 1]}]
    set right_start [expr {$index == [llength $items] ? $sites : [lindex $items $index 0]}]
    if {$right_start - $left_end != 1} {
      incr index
      continue
    }
    if {[incr attempts] > 1000} {
      utl::error FLW 963 "one-site gaps in [$row getName] do not settle"
    }
    set right [expr {$index < [llength $items] ? [lindex $items $index 2] : ""}]
    set left [expr {$index > 0 ? [lindex $items [expr {$index - 1}] 2] : ""}]
    if {$right ne "" && [dict get $single_row $right]} {
      shift $right -1
      lset items $index 0 [expr {[lindex $items $index 0] - 1}]
      lset items $index 1 [expr {[lindex $items $index 1] - 1}]
      incr moved
      incr index
    } elseif {$left ne "" && [dict get $single_row $left]} {
      shift $left 1
      set previous [expr {$index - 1}]
      lset items $previous 0 [expr {[lindex $items $previous 0] + 1}]
      lset items $previous 1 [expr {[lindex $items $previous 1] + 1}]
      incr moved
      set index [expr {max(0, $index - 1)}]
    } else {
      utl::error FLW 964 "one-site gap in [$row getName] at site $left_end between fixed cells"
    }
  }
  dict set spans $row $items
}
utl::info FLW 965 "$moved cells moved by one site to close one-site gaps"

# Fill
set counts [dict create]
foreach row $rows {
  set row_box [$row getBBox]
  set orient [$row getOrient]
  set items [expr {[dict exists $spans $row] ? [lsort -integer -index 0 [dict get $spans $row]] : {}}]
  set position 0
  foreach item [concat $items [list [list [$row getSiteCount] [$row getSiteCount] {}]]] {
    set gap [expr {[lindex $item 0] - $position}]
    if {$gap == 1} {
      utl::error FLW 967 "one-site gap left in [$row getName] at site $position"
    }
    set fillers {}
    if {$gap % 2} {
      lappend fillers $odd_master
      incr gap -3
    }
    foreach master $even_masters {
      set width [expr {[$master getWidth] / $site_width}]
      while {$gap >= $width} {
        lappend fillers $master
        incr gap -$width
      }
    }
    foreach master $fillers {
      set name FILL_[$row getName]_$position
      set filler [odb::dbInst_create $block $master $name 1]
      $filler setOrient $orient
      $filler setLocation [expr {[$row_box xMin] + $position * $site_width}] [$row_box yMin]
      $filler setPlacementStatus PLACED
      $filler setSourceType DIST
      incr position [expr {[$master getWidth] / $site_width}]
      dict incr counts [$master getName]
    }
    set position [expr {max($position, [lindex $item 1])}]
  }
}
dict for {name count} $counts {
  utl::info FLW 966 "$count x $name"
}
global_connect
check_placement -verbose
