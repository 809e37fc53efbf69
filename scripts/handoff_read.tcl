# A level's hand-off views read as chip integration would
#
#   openroad -no_init -no_splash -exit scripts/handoff_read.tcl
#   (HANDOFF_LEVEL: cull_unit or cull_slice; HANDOFF_VIEWS: that level's
#    hand-off folder; TECH_LEF: the kit's technology LEF; DATABASE: the routed
#    level it came from; POWER_CONFIG: the sign-off configuration whose
#    [power] sources are the level's bumps; STRAP_LAYER: the layer whose
#    supply straps must all be pins)
set failed 0
proc fail {text} {
  global failed
  puts "FAIL $text"
  set failed 1
}

proc boxes_of {shapes} {
  set boxes {}
  foreach box $shapes {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc microns {box} {
  return [join [lmap value [lrange $box 1 4] {format %.3f [expr {$value / 1000.0}]}]]
}

set level cull_unit
if {[info exists ::env(HANDOFF_LEVEL)]} {
  set level $::env(HANDOFF_LEVEL)
}
set dir $::env(HANDOFF_VIEWS)
set files [list $level.lef $level.v $level.spef $level.gds]
foreach corner {slow typical fast} {
  lappend files ${level}_$corner.lib ${level}_${corner}_early.lib ${level}_func_$corner.sdc ${level}_shift_$corner.sdc
}
foreach file $files {
  if {![file exists $dir/$file] || [file size $dir/$file] == 0} {
    fail "view $file missing or empty"
  }
}

# LEF against the routed database
set views [odb::dbDatabase_create]
odb::read_lef $views $::env(TECH_LEF)
set master NULL
if {[file exists $dir/$level.lef]} {
  if {[catch {set library [odb::read_lef $views $dir/$level.lef]} message]} {
    fail "the LEF does not read: $message"
  } else {
    set master [$library findMaster $level]
  }
}
if {$master eq "NULL"} {
  fail "the LEF holds no macro $level"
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

  # Signal pins
  set lef_pins [dict create]
  set supply_pins [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[boxes_of [$mpin getGeometry]]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply_pins [$mterm getName] [list [$mterm getSigType] $boxes]
    } else {
      dict set lef_pins [$mterm getName] [lsort $boxes]
    }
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
      lappend boxes {*}[boxes_of [$bpin getBoxes]]
    }
    if {[lsort $boxes] eq [dict get $lef_pins $name]} {
      incr matched
    } else {
      lappend mismatched $name
    }
    dict unset lef_pins $name
  }
  puts "LEF signal pins: $matched match the routed $level's pins, [llength $mismatched] differ, [llength $missing] missing, [dict size $lef_pins] extra"
  if {[llength $mismatched] || [llength $missing] || [dict size $lef_pins] || !$matched} {
    fail "LEF pins differ from the routed $level: [join [lrange [concat $mismatched $missing [dict keys $lef_pins]] 0 4] {, }]"
  }

  # Supply pins
  if {![dict size $supply_pins]} {
    fail "the LEF has no supply pin"
  }
  dict for {name pin} $supply_pins {
    lassign $pin use boxes
    set layers [dict create]
    foreach box $boxes {
      dict incr layers [lindex $box 0]
    }
    puts "LEF supply pin $name ($use): rectangles by layer $layers"
  }

  # Supply pins on the routed supply metal
  set metal [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [boxes_of [$swire getWires]] {
        dict lappend metal [list [$net getName] [lindex $box 0]] $box
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [boxes_of [$bpin getBoxes]] {
          dict lappend metal [list [$net getName] [lindex $box 0]] $box
        }
      }
    }
  }
  set rectangles 0
  set floating {}
  dict for {name pin} $supply_pins {
    foreach box [lindex $pin 1] {
      incr rectangles
      lassign $box layer x1 y1 x2 y2
      set held 0
      if {[dict exists $metal [list $name $layer]]} {
        foreach shape [dict get $metal [list $name $layer]] {
          if {[lindex $shape 1] <= $x1 && [lindex $shape 2] <= $y1 && $x2 <= [lindex $shape 3] && $y2 <= [lindex $shape 4]} {
            set held 1
            break
          }
        }
      }
      if {!$held} {
        lappend floating "$name $layer [microns $box]"
      }
    }
  }
  puts "LEF supply pin rectangles: $rectangles, [expr {$rectangles - [llength $floating]}] inside a strap or pin of their net in the routed $level"
  if {[llength $floating]} {
    fail "LEF supply pin rectangles on no supply metal of their net: [llength $floating], [join [lrange $floating 0 3] {; }]"
  }

  # Supply pins at the bumps
  # The bumps are read from the configuration's text: each [power] source is
  # a layer and a point in um, and an entry that the pattern misses fails.
  if {[info exists ::env(POWER_CONFIG)]} {
    set handle [open $::env(POWER_CONFIG)]
    set config [read $handle]
    close $handle
    set bumps {}
    set unread 0
    foreach {match net body} [regexp -all -inline {\nsources\.(\w+)\s*=\s*\[((?:[^\[\]]|\[[^\[\]]*\])*)\]} $config] {
      set entries [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body]
      incr unread [expr {[regexp -all {\[} $body] - [llength $entries] / 4}]
      foreach {entry layer x y} $entries {
        lappend bumps [list $net $layer [expr {round($x * 1000)}] [expr {round($y * 1000)}]]
      }
    }
    if {$unread || ![llength $bumps]} {
      fail "power sources of $::env(POWER_CONFIG): [llength $bumps] read, $unread entries not parsed"
    }
    set covered [dict create]
    set uncovered {}
    set crossed {}
    set edge 0
    foreach bump $bumps {
      lassign $bump net layer x y
      dict incr covered $net 0
      set inside {}
      set within 0
      dict for {name pin} $supply_pins {
        foreach box [lindex $pin 1] {
          lassign $box box_layer x1 y1 x2 y2
          if {$box_layer eq $layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
            lappend inside $name
            if {$x1 < $x && $x < $x2 && $y1 < $y && $y < $y2} {
              set within 1
            }
            break
          }
        }
      }
      if {[llength $inside] && !$within} {
        incr edge
      }
      if {$net in $inside} {
        dict incr covered $net
      } else {
        lappend uncovered "$net $layer [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]]"
      }
      if {[llength [lsearch -all -inline -not -exact $inside $net]]} {
        lappend crossed "$net $layer [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]]"
      }
    }
    set counts {}
    dict for {net count} $covered {
      lappend counts "$net $count of [llength [lsearch -all -index 0 $bumps $net]]"
    }
    puts "LEF supply pins at the [llength $bumps] bumps: [join $counts {, }] inside a port of their net on their layer, $edge of them on the port's edge"
    if {[llength $uncovered]} {
      fail "bumps on no supply pin of their net: [llength $uncovered], [join [lrange $uncovered 0 3] {; }]"
    }
    if {[llength $crossed]} {
      fail "bumps on a supply pin of another net: [llength $crossed], [join [lrange $crossed 0 3] {; }]"
    }
  }

  # Supply straps as pins
  if {[info exists ::env(STRAP_LAYER)]} {
    set straps 0
    set loose {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      set ports {}
      if {[dict exists $supply_pins [$net getName]]} {
        set ports [lindex [dict get $supply_pins [$net getName]] 1]
      }
      foreach swire [$net getSWires] {
        foreach strap [boxes_of [$swire getWires]] {
          if {[lindex $strap 0] ne $::env(STRAP_LAYER)} {
            continue
          }
          incr straps
          lassign $strap layer x1 y1 x2 y2
          set held 0
          foreach box $ports {
            if {[lindex $box 0] eq $layer && [lindex $box 1] <= $x1 && [lindex $box 2] <= $y1 \
                  && $x2 <= [lindex $box 3] && $y2 <= [lindex $box 4]} {
              set held 1
              break
            }
          }
          if {!$held} {
            lappend loose "[$net getName] [microns $strap]"
          }
        }
      }
    }
    puts "Supply straps on $::env(STRAP_LAYER) in the routed $level: $straps, [expr {$straps - [llength $loose]}] inside a LEF port of their net"
    if {!$straps || [llength $loose]} {
      fail "straps on $::env(STRAP_LAYER) outside the LEF's supply pins: [llength $loose], [join [lrange $loose 0 3] {; }]"
    }
  }

  # Obstruction inside the outline
  set outside {}
  set layers {}
  set obstructions [boxes_of [$master getObstructions]]
  foreach box $obstructions {
    lassign $box layer x1 y1 x2 y2
    lappend layers $layer
    if {$x1 < 0 || $y1 < 0 || $x2 > [$master getWidth] || $y2 > [$master getHeight]} {
      lappend outside "$layer [microns $box]"
    }
  }
  puts "LEF obstruction: [llength $obstructions] rectangles on [join [lsort -unique $layers] { }], [llength $outside] past the outline"
  if {[llength $outside]} {
    fail "LEF obstruction past the outline: [join [lrange $outside 0 3] {; }]"
  }
}

# Liberty views: arcs by kind
foreach corner {slow typical fast} {
  set file $dir/${level}_$corner.lib
  if {![file exists $file]} {
    continue
  }
  read_liberty $file
  set cell [lindex [get_lib_cells */$level] end]
  if {$cell eq ""} {
    fail "$corner view holds no cell $level"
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
  puts "handoff read $level: FAIL"
  exit 1
}
puts "handoff read $level: PASS"
