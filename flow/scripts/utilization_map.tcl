# Cell utilization in squares of the core

# Standard cells, without fill, decap and taps, counted by the square that
# holds their centre, against the row area of that square. The router's
# markers on the slice followed this map: squares at 38 to 40% had none,
# squares over 75% had hundreds. Reads UTILIZATION_DB and prints a map
# (north at the top) and the spread over squares that are mostly rows.

read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
set square [expr {[info exists ::env(UTILIZATION_SQUARE)] ? $::env(UTILIZATION_SQUARE) : 10.0}]
set step [ord::microns_to_dbu $square]

set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core xMax]) / $step))}]
set lines [expr {int(ceil(double([$core yMax]) / $step))}]
for {set x 0} {$x < $columns} {incr x} {
  for {set y 0} {$y < $lines} {incr y} {
    set cells($x,$y) 0.0
    set rows($x,$y) 0.0
  }
}

# Row area of each square
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [expr {[$box xMin] / $step}]} {$x * $step < [$box xMax] && $x < $columns} {incr x} {
    set low [expr {max([$box xMin], $x * $step)}]
    set high [expr {min([$box xMax], ($x + 1) * $step)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $step}]
    set rows($x,$y) [expr {$rows($x,$y) + double($high - $low) * [$box dy]}]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {min($columns - 1, ([$box xMin] + [$box xMax]) / 2 / $step)}]
  set y [expr {min($lines - 1, ([$box yMin] + [$box yMax]) / 2 / $step)}]
  set cells($x,$y) [expr {$cells($x,$y) + double([$box getDX]) * [$box getDY]}]
}

# Map and spread
set full [expr {double($step) * $step * 0.8}]
set values {}
for {set y [expr {$lines - 1}]} {$y >= 0} {incr y -1} {
  set text [format "%6.1f " [expr {$y * $square}]]
  for {set x 0} {$x < $columns} {incr x} {
    if {$rows($x,$y) > 0} {
      set percent [expr {100.0 * $cells($x,$y) / $rows($x,$y)}]
      append text [format "%4.0f" $percent]
      if {$rows($x,$y) >= $full} {
        lappend values $percent
      }
    } else {
      append text "   ."
    }
  }
  puts $text
}
set values [lsort -real $values]
set count [llength $values]
if {!$count} {
  utl::error FLW 961 "no square of the core is mostly rows"
}
puts [format "utilization over %d squares of %.0f um: mean %.1f%%, 95th percentile %.1f%%, max %.1f%%" \
  $count $square [expr {[tcl::mathop::+ {*}$values] / $count}] \
  [lindex $values [expr {int(0.95 * ($count - 1))}]] [lindex $values end]]
