# The top's hand-off views read as chip integration would
#
#   openroad -no_init -no_splash -exit scripts/handoff_read.tcl
#   (HANDOFF_TOP: the hand-off folder of cull_unit; TECH_LEF: the kit's
#    technology LEF; DATABASE: the routed top it came from)
#
# The LEF is read alone with the kit's technology LEF into a new database,
# and its size and pins are compared with the routed top's; each Liberty
# view is read into the timer and its arcs are counted by kind. Every
# comparison prints one line; the last line says PASS or FAIL, and a
# mismatch, a missing file or an empty view fails.
set failed 0
proc fail {text} {
  global failed
  puts "FAIL $text"
  set failed 1
}

set dir $::env(HANDOFF_TOP)
foreach file {cull_unit.lef cull_unit_slow.lib cull_unit_typical.lib cull_unit_fast.lib cull_unit.v cull_unit.spef cull_unit_func.sdc cull_unit_shift.sdc cull_unit.gds} {
  if {![file exists $dir/$file] || [file size $dir/$file] == 0} {
    fail "view $file missing or empty"
  }
}

# LEF against the routed database
set views [odb::dbDatabase_create]
odb::read_lef $views $::env(TECH_LEF)
set master NULL
if {[catch {set library [odb::read_lef $views $dir/cull_unit.lef]} message]} {
  fail "the LEF does not read: $message"
} else {
  set master [$library findMaster cull_unit]
}
if {$master eq "NULL"} {
  fail "the LEF holds no macro cull_unit"
} else {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  set die_width [expr {([$die xMax] - [$die xMin]) / 1000.0}]
  set die_height [expr {([$die yMax] - [$die yMin]) / 1000.0}]
  puts "LEF size $width x $height um, routed die $die_width x $die_height um"
  if {$width != $die_width || $height != $die_height} {
    fail "LEF size differs from the die"
  }
  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set lef_pins [$mterm getName] [lsort $boxes]
  }
  set matched 0
  set mismatched {}
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $lef_pins $name]} {
      lappend missing $name
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes] eq [dict get $lef_pins $name]} {
      incr matched
    } else {
      lappend mismatched $name
    }
    dict unset lef_pins $name
  }
  puts "LEF signal pins: $matched match the routed top's pins, [llength $mismatched] differ, [llength $missing] missing, [dict size $lef_pins] extra"
  if {[llength $mismatched] || [llength $missing] || [dict size $lef_pins] || !$matched} {
    fail "LEF pins differ from the routed top: [join [lrange [concat $mismatched $missing [dict keys $lef_pins]] 0 4] {, }]"
  }
}

# Liberty views: arcs by kind
foreach corner {slow typical fast} {
  set file $dir/cull_unit_$corner.lib
  if {![file exists $file]} {
    continue
  }
  read_liberty $file
  set cell [lindex [get_lib_cells */cull_unit] end]
  if {$cell eq ""} {
    fail "$corner view holds no cell cull_unit"
    continue
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set kinds [dict create]
  foreach {match kind} [regexp -all -inline {timing_type : ([a-z_]+);} $text] {
    dict incr kinds $kind
  }
  set pins [llength [regexp -all -inline {\n\s*pin\(} $text]]
  puts "Liberty $corner: [llength [get_lib_pins -of_objects $cell]] pins read, $pins pin groups, arcs $kinds"
  if {![dict exists $kinds setup_rising] || ![dict exists $kinds hold_rising] || ![dict exists $kinds rising_edge]} {
    fail "$corner view lacks setup, hold or clock-to-output arcs"
  }
}

if {$failed} {
  puts "handoff read: FAIL"
  exit 1
}
puts "handoff read: PASS"
