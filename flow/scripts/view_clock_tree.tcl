# Clock tree path arcs of a timing view, from its own session's latencies

# Earliest and latest sink of a clock, for each pair of clock edge and edge at
# the sink, the clock tree delay of the hardened blocks' views included
proc clock_tree_latencies {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  puts $report

  set latencies [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set source {}
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) source latency$} $line -> source_early source_late]} {
      set source [list $source_early $source_late]
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
      if {![info exists from] || [llength $source] != 2} {
        error "clock tree: a latency of $clock without its edges or source latency"
      }
      dict set latencies "$from $to" [list [expr {$early - [lindex $source 0]}] [expr {$late - [lindex $source 1]}]]
    }
  }
  if {![dict exists $latencies "rise rise"] || ![dict exists $latencies "fall fall"]} {
    error "clock tree: no rising and falling latency of $clock in the report"
  }
  return $latencies
}

# The table that the view check compares the arcs with
proc write_clock_tree_table {file title rows} {
  set table [open $file w]
  puts $table "# $title"
  puts $table "# conditions, clock edge, edge at the sink, earliest and latest sink (ps)"
  foreach {conditions latencies} $rows {
    dict for {edges range} $latencies {
      puts $table [format "%s %s %.5f %.5f" $conditions $edges {*}$range]
    }
  }
  close $table
}

# write_timing_model writes the network latency of the sinks with the least
# and the greatest total latency, without the clock tree delay that the views
# of hardened blocks add inside, so each min_clock_tree_path and
# max_clock_tree_path value is replaced here by the earliest or latest total
# latency that the session measured.
proc rewrite_clock_tree_arcs {file latencies} {
  set handle [open $file]
  set text [read $handle]
  close $handle

  set pattern {timing_sense : (positive|negative)_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]*)"\);\s*\}}
  set matches [regexp -all -indices -inline $pattern $text]
  set arcs [regexp -all -- {timing_type : (?:min|max)_clock_tree_path;} $text]
  if {$arcs == 0 || [llength $matches] != 5 * $arcs} {
    error "clock tree: $file holds $arcs clock tree path arcs, [expr {[llength $matches] / 5}] in the expected form"
  }

  # From the end of the file, so that earlier offsets stay valid
  for {set index [expr {[llength $matches] - 5}]} {$index >= 0} {incr index -5} {
    lassign [lrange $matches $index [expr {$index + 4}]] whole sense kind rise fall
    set sense [string range $text {*}$sense]
    set side [expr {[string range $text {*}$kind] eq "min" ? 0 : 1}]
    if {$sense eq "positive"} {
      set pairs [list $fall "fall fall" $rise "rise rise"]
    } else {
      set pairs [list $fall "rise fall" $rise "fall rise"]
    }
    foreach {range edges} $pairs {
      if {![dict exists $latencies $edges]} {
        error "clock tree: $file has a $sense unate arc but the session measured no $edges latency"
      }
      set value [format %.5f [lindex [dict get $latencies $edges] $side]]
      set text [string replace $text {*}$range $value]
    }
  }

  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# Input slew limit
# write_timing_model leaves out the kit's limit of 320 ps, and OpenSTA applies
# a library's default limit to outputs only. Without a limit on each input,
# neither the top's repair nor its sign-off judged the slew that arrives at a
# block's pin (up to 418 ps at the slices' position inputs of release 1.0).
proc limit_input_slew {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regsub -all -line {^(\s*)direction : input;$} $text "&\n\\1max_transition : 320;" text]
  if {$count == 0 || [regexp {max_transition : 320;\s*max_transition} $text]} {
    error "input slew: $file has no input pin in the expected form, or a limit already"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}
