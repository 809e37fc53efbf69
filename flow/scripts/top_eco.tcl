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

# Legalise the new cells alone
# Every other cell is locked, and the row fill is taken out and put back, so
# only the delay cells move, into the free sites nearest their endpoint.
set fill_count 0
foreach inst [$block getInsts] {
  if {[string match FILL_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement -disallow_one_site_gaps
source [file dirname [info script]]/fill_rows.tcl
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 992 "ECO: $fill_count fill cells taken out and the rows filled again"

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
