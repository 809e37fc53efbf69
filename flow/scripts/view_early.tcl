# Clock-to-output tables of the late and early views, from arrivals measured
# at each load

# write_timing_model fills each clock-to-output table, indexed by the net's
# whole capacitance, with the driver's delay into it as if the chip's load
# sat at the driver, plus the wire's delay without that load. The wire's
# resistance in front of the chip's load is left out, so the tables came out
# early by about that resistance times the load: at 16 fF up to 25.6 ps at
# the top's fast corner, and the early table could not be had from the late
# one by a constant shift either.
#
# The tables are written here from the session's own arrivals instead. With
# the chip's load L set on every output, the earliest and latest arrival of
# each edge at each port and its slew there are measured at each of a set of
# loads. A chip's timer reads the table at its own load plus the output
# pin's capacitance C (the block's wire to the port, as write_timing_model
# gives it), so each table's index is C + L, and a chip reads what the
# netlist and its parasitics give at its load, up to the linear interpolation
# between the points.
set output_loads {0 2 4 8 16 32 64}

# Earliest and latest arrival and slew of each edge at every output at each
# load, from the rising edge of a clock, with the block's parasitics. The constraints are bent to what
# write_timing_model sees (no input arrival, an output delay on every port),
# so this comes last in a session.
proc clock_output_tables {clock loads spef} {
  set_false_path -from [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock [all_outputs]

  set tables [dict create]
  foreach load $loads {
    # The parasitics are read again after each load: OpenSTA keeps each net's
    # reduced parasitics from the last timing, with the load it was timed at.
    set_load $load [all_outputs]
    read_spef $spef
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach side {min max} {
          set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to $port -path_delay $side]
          if {[llength $ends]} {
            set last [lindex [get_property [lindex $ends 0] points] end]
            set points {}
            if {[dict exists $tables $name $edge $side]} {
              set points [dict get $tables $name $edge $side]
            }
            lappend points [list [get_property $last arrival] [get_property $port slew_${side}_$edge]]
            dict set tables $name $edge $side $points
          }
        }
      }
    }
  }
  return $tables
}

# A 1-D table's value at x, linear between its points and beyond them
proc table_at {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Write a view from the late view that write_timing_model wrote, with every
# clock-to-output table (delay and transition) replaced by the measured ones
# of one side: max for the late view, min for the early view. Check arcs, pin
# capacitances and the clock tree path arcs stay as they are.
proc write_output_tables {source target library tables loads side} {
  if {[lsearch -exact $loads 4] < 0} {
    error "output tables: the loads $loads leave out the constraints' 4 fF"
  }
  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle

  set pin {}
  set type {}
  set table {}
  set capacitance {}
  set arcs 0
  set written 0
  set out {}
  set moved {}
  foreach line $lines {
    set group {}
    regexp {^\s*(\w+)\s*\("?([^")]*)"?\) \{$} $line -> group name
    if {$group eq "library"} {
      set line "library ($library) \{"
    } elseif {$group eq "pin"} {
      set pin $name
      set type {}
      set capacitance {}
    } elseif {$group eq "timing"} {
      set type {}
    } elseif {$group ne ""} {
      set table $group
    } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+);$} $line -> value] && $type eq ""} {
      set capacitance $value
    } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
      if {$type eq "rising_edge"} {
        incr arcs
      }
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      set table {}
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall rise_transition fall_transition}} {
      if {[regexp {^(\s*index_1\(")([^"]*)("\);)$} $line -> head values tail]} {
        if {$capacitance eq ""} {
          error "output tables: no capacitance before the clock-to-output arc of $pin in $source"
        }
        set source_index [split $values ,]
        set line $head[join [lmap load $loads {format %.5f [expr {$capacitance + $load}]}] ,]$tail
      } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
        set item [expr {[string match cell_* $table] ? 0 : 1}]
        if {![info exists source_index] || [llength $source_index] != [llength [split $values ,]]} {
          error "output tables: the $table table of $pin in $source has no index of its own"
        }
        if {![dict exists $tables $pin $edge $side]
            || [llength [dict get $tables $pin $edge $side]] != [llength $loads]} {
          error "output tables: no $side $edge arrival at $pin at each load for its clock-to-output arc in $source"
        }
        set measured [lmap point [dict get $tables $pin $edge $side] {lindex $point $item}]
        if {$item == 0} {
          # How far the delay moves at the constraints' load of 4 fF against
          # write_timing_model's reading there
          set at [lsearch -exact $loads 4]
          lappend moved [expr {[lindex $measured $at] - [table_at $source_index [split $values ,] [expr {$capacitance + 4}]]}]
        }
        set line $head[join [lmap value $measured {format %.5f $value}] ,]$tail
        unset source_index
        incr written
      } else {
        error "output tables: unexpected line in the $table table of $pin in $source: $line"
      }
    }
    lappend out $line
  }
  if {$arcs == 0 || $written != 4 * $arcs} {
    error "output tables: $source holds $arcs clock-to-output arcs and $written tables in the expected form"
  }
  set handle [open $target w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  set moved [lsort -real $moved]
  puts [format "output tables (%s): %d clock-to-output arcs written at loads %s fF; at 4 fF the delay moved by %.2f to %.2f ps from write_timing_model's late table" \
    $side $arcs [join $loads ,] [lindex $moved 0] [lindex $moved end]]
}
