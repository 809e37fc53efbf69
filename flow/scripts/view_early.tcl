# Early timing view, from the late view and its own session's arrivals

# Earliest and latest arrival of each edge at every output, from the rising
# edge of a clock. The constraints are bent to what write_timing_model sees
# (no input arrival, an output delay on every port), so this comes last in a
# session.
proc clock_output_arrivals {clock} {
  set_false_path -from [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock [all_outputs]

  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {min max} {
        set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to $port -path_delay $side]
        if {[llength $ends]} {
          set last [lindex [get_property [lindex $ends 0] points] end]
          dict set arrivals $name $edge $side [get_property $last arrival]
        }
      }
    }
  }
  return $arrivals
}

# write_timing_model builds each clock-to-output table from the latest
# arrival at the port plus the driver's response to the load, so the early
# table is the late one moved by that port's earliest less latest arrival of
# the same edge. Check arcs, pin capacitances, transitions and the clock tree
# path arcs stay as they are.
proc write_early_view {late early library arrivals} {
  set handle [open $late]
  set lines [split [read $handle] "\n"]
  close $handle

  set pin {}
  set type {}
  set table {}
  set arcs 0
  set tables 0
  set shifts {}
  set out {}
  foreach line $lines {
    set group {}
    regexp {^\s*(\w+)\s*\("?([^")]*)"?\) \{$} $line -> group name
    if {$group eq "library"} {
      set line "library ($library) \{"
    } elseif {$group eq "pin"} {
      set pin $name
      set type {}
    } elseif {$group eq "timing"} {
      set type {}
    } elseif {$group ne ""} {
      set table $group
    } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
      if {$type eq "rising_edge"} {
        incr arcs
      }
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
              && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      set edge [string range $table 5 end]
      if {![dict exists $arrivals $pin $edge min] || ![dict exists $arrivals $pin $edge max]} {
        error "early view: no earliest and latest $edge arrival at $pin for its clock-to-output arc in $late"
      }
      set shift [expr {[dict get $arrivals $pin $edge min] - [dict get $arrivals $pin $edge max]}]
      if {$shift > 0} {
        error "early view: earliest $edge arrival at $pin is after its latest"
      }
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
      lappend shifts $shift
      incr tables
    }
    lappend out $line
  }
  if {$arcs == 0 || $tables != 2 * $arcs} {
    error "early view: $late holds $arcs clock-to-output arcs and $tables tables in the expected form"
  }

  set handle [open $early w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  set shifts [lsort -real $shifts]
  puts [format "early view: %d clock-to-output arcs, tables moved by %.2f to %.2f ps" \
    $arcs [lindex $shifts 0] [lindex $shifts end]]
}
