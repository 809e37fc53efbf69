# Hold ECO on the routed top, with delay cells in front of the endpoints that miss

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set corners {slow fast}

# Parasitics, constraints, parasitics again
# Hold is judged by the functional constraints (ECO_TIMING_SDC), sourced
# afresh, because the saved flow constraints keep the port reference pins of
# the tree step and read the position inputs 8 ps worse than sign-off at FF.
# The constraints ask for clock arrivals, after which the timer keeps each
# net's reduced model, so the SPEF is read before and after them.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc corner_report {title} {
  puts "== $title"
  foreach corner $::corners {
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        puts [format "%s %s worst %.1f ps at %s" $corner $kind [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

# Endpoints under the hold target at either corner, with their worst slack
# Only paths launched and captured by the core clock count. In a session with
# both corners the divided control clock takes the slow corner's latency at
# the fast one too, and sign-off times it one corner at a time.
proc hold_misses {target} {
  set misses [dict create]
  foreach corner $::corners {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $target]
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        continue
      }
      if {[get_property [get_property $path endpoint_clock] name] ne "clk"
          || [get_property [get_property $path startpoint_clock] name] ne "clk"} {
        continue
      }
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
        dict set misses $name $slack
      }
    }
  }
  return $misses
}

# insert_buffer appends a number to the names it is given
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc setup_slack {name} {
  set paths [find_timing_paths -path_delay max -corner slow -to [get_pins $name]]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

corner_report "routed, before the ECO"

# Snapshot of every placed cell
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# Delay cells
# Each pass puts one delay cell in front of every endpoint still under
# ECO_HOLD_TARGET ps, between the endpoint and the cell of the pass before,
# as long as its setup slack at the slow corner keeps ECO_HOLD_SETUP_GUARD
# ps. The kit's delay cells are withdrawn (fractional drive), so the delay
# cell is the smallest buffer in the slowest kept flavour.
set target $::env(ECO_HOLD_TARGET)
set guard $::env(ECO_HOLD_SETUP_GUARD)
set delay_cell $::env(ECO_DELAY_CELL)
set touched_nets [dict create]
set new_cells {}
set endpoints [dict create]
set index 0
for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
  set misses [hold_misses $target]
  set inserted 0
  set guarded 0
  dict for {name slack} $misses {
    dict set endpoints $name 1
    if {[setup_slack $name] < $guard} {
      incr guarded
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict set touched_nets [[$iterm getNet] getName] 1
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
      -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    set buffer [net_driver [$iterm getNet]]
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $delay_cell} {
      utl::error FLW 990 "ECO: no delay cell in front of $name"
    }
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set touched_nets [[$iterm getNet] getName] 1
    incr inserted
    incr index
  }
  utl::info FLW 991 "ECO hold pass $pass: [dict size $misses] endpoints under $target ps, $inserted delay cells, $guarded held back by setup"
  if {!$inserted} {
    break
  }
}
# Nothing under the target: the routed database is passed on as it is
if {![llength $new_cells]} {
  utl::info FLW 996 "ECO: no endpoint under $target ps, the database is passed on unchanged"
  file copy -force $::env(RESULTS_DIR)/[file rootname $::env(ECO_INPUT)].sdc \
    $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}
corner_report "after the delay cells, new nets without wires"

# Sites for the new cells
# Each delay cell takes the place of a run of adjacent fill cells in the rows
# near its endpoint, wide enough and leaving no one-site gap, nearest first;
# the rest of the run is filled again, and every other fill cell stays, so
# that the rows away from the new cells are drawn as they were routed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_removed 0
# Fill of ECO_FILL_PAD sites (2, the narrowest fill cell) is left on either
# side of each delay cell, so that it abuts no cell whose pins the router
# must reach. On the routed top of the run at commit 80858bb the router still
# stopped, with these sites as with a legalisation of the whole fill
# (DRT-1231: a scan enable pin of u_survivor_merge, some 75 um from the
# nearest new cell, without an access point); the cause was not found.
set pad 2
if {[info exists ::env(ECO_FILL_PAD)]} {
  set pad $::env(ECO_FILL_PAD)
}
# The search widens from 20 rows (5.4 um) either way to 40 and 80 where the
# rows near the endpoint are full, as at the position registers.
proc place_in_fill {cell target_x target_y} {
  global row_height
  foreach rows {20 40 80} {
    set distance [place_in_fill_within $cell $target_x $target_y [expr {$rows * $row_height}]]
    if {$distance ne ""} {
      return $distance
    }
  }
  utl::error FLW 997 "ECO: no run of fill cells for [$cell getName] within [expr {80 * $row_height / 1000.0}] um of its endpoint"
}
proc place_in_fill_within {cell target_x target_y window} {
  global block site_width fill_removed pad
  set width [expr {[[$cell getMaster] getWidth] / $site_width}]
  set fills_by_row [dict create]
  foreach inst [$block getInsts] {
    if {![string match FILL_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box yMin] - $target_y) > $window || abs([$box xMin] - $target_x) > $window} {
      continue
    }
    dict lappend fills_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set best {}
  set best_distance {}
  dict for {y items} $fills_by_row {
    set items [lsort -integer -index 0 $items]
    set count [llength $items]
    for {set first 0} {$first < $count} {incr first} {
      set run {}
      set start [lindex $items $first 0]
      set end $start
      for {set index $first} {$index < $count} {incr index} {
        lassign [lindex $items $index] x_min x_max inst
        if {$x_min != $end} {
          break
        }
        lappend run $inst
        set end $x_max
        set spare [expr {($end - $start) / $site_width - $width}]
        if {$spare >= 2 * $pad} {
          set distance [expr {abs($start - $target_x) + abs($y - $target_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $start $y $run]
            set best_distance $distance
          }
          break
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best x y run
  set orient [[lindex $run 0] getOrient]
  foreach inst $run {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
  $cell setOrient $orient
  $cell setLocation [expr {$x + $pad * $site_width}] $y
  $cell setPlacementStatus PLACED
  return $best_distance
}
set farthest 0
foreach inst $new_cells {
  set location [$inst getLocation]
  set distance [place_in_fill $inst [lindex $location 0] [lindex $location 1]]
  if {$distance > $farthest} {
    set farthest $distance
  }
  set load {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend load [$iterm getName /]
    }
  }
  utl::info FLW 998 [format "ECO: %s (%s) at (%.3f, %.3f) %s, %.2f um from its endpoint, drives %s" [$inst getName] \
    [[$inst getMaster] getName] [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}] \
    [$inst getOrient] [expr {$distance / 1000.0}] [join $load]]
}
source [file dirname [info script]]/fill_rows.tcl
utl::info FLW 992 [format "ECO: %d fill cells gave way to %d delay cells, at most %.2f um from their endpoints; the rest of their runs filled again" \
  $fill_removed [llength $new_cells] [expr {$farthest / 1000.0}]]

# Nothing but the delay cells may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 993 "ECO: $moved cells of the routed database moved"
}

# Wires of the nets that were cut, then incremental routing
set destroyed 0
dict for {name unused} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 994 "ECO: [llength $new_cells] delay cells at [dict size $endpoints] endpoints; wires of $destroyed of [dict size $touched_nets] nets destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_eco.rpt

# Nets that still have wires count as routed, so the router's first passes
# route only the nets above.
set drc_report $::env(REPORTS_DIR)/5_hold_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)

# Markers on the ECO's nets
# The router keeps the old wires where they are, and a delay cell can land
# under them. Each round destroys the wires of every net that shares a marker
# with a net of the ECO, and routes them again with the ECO's own.
for {set round 1} {$round <= $::env(ECO_CLEANUP_ROUNDS)} {incr round} {
  set report [open $drc_report]
  set conflicts [dict create]
  set markers 0
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    set ours 0
    foreach name $names {
      if {[dict exists $touched_nets $name]} {
        set ours 1
      }
    }
    if {$ours} {
      incr markers
      foreach name $names {
        dict set conflicts $name 1
      }
    }
  }
  close $report
  if {!$markers} {
    break
  }
  set destroyed 0
  dict for {name unused} $conflicts {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched_nets $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 995 "ECO clean-up round $round: $markers markers on the ECO's nets, wires of $destroyed nets destroyed"
  detailed_route -output_drc $drc_report -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}

file copy -force $::env(RESULTS_DIR)/[file rootname $::env(ECO_INPUT)].sdc \
  $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
