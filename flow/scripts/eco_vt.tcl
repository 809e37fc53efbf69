# Metal-free timing ECO on a routed level: threshold-voltage swaps
#
# A round that adds or moves cells needs the router again, and at the top its
# first pass alone takes over half an hour (a trial of flow/scripts/
# top_eco.tcl redid the whole first pass). The kit's R, L and SL flavours of
# a cell share one layout but for the implant layers, so a swap keeps every
# wire. This round, on wires extracted by OpenRCX:
#   1. setup: every logic cell on a path that misses ECO_SETUP_MARGIN ps at
#      the slow corner goes one flavour faster (R to L to SL), pass by pass;
#   2. slew (ECO_SLEW_TARGET): the driver of a net with a pin over the
#      target at the slow corner goes one flavour faster, up to two passes;
#   3. port registers (ECO_PORT_EARLY): the driver of a leaf whose port
#      register runs too far ahead of the port registers' mean goes one
#      flavour slower;
#   4. hold: every logic cell on a path that misses ECO_HOLD_MARGIN ps at
#      either corner, and the scan flop that launches it, goes one flavour
#      slower, where its own setup slack at the slow corner keeps
#      ECO_HOLD_SETUP_GUARD ps;
#   4b. input ports (ECO_PORT_HOLD_TARGET): the clock leaf driver of an
#      input port's capture register that misses hold goes one flavour
#      faster;
#   5. setup again: cells that the hold step slowed, on a path that now
#      misses ECO_SETUP_MARGIN ps at the slow corner, go back one flavour;
# then checks that no cell was added, removed, moved or changed in footprint.
# Latches, clock gates and other cells on clock nets are left alone, and
# flip-flops but for the hold step's launching scan flops.
# The round reads ECO_INPUT and the SPEF of its wires (ECO_SPEF), and writes
# ECO_OUTPUT with its SDC.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

proc corner_report {title} {
  puts "== $title"
  foreach corner {slow fast} {
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        puts [format "%s %s worst %.1f ps at %s" $corner $kind [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      } else {
        puts "$corner $kind: no path"
      }
    }
  }
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}

# Parasitics of the routed wires (flow/scripts/eco_extract.tcl, in a session
# of its own), read for both corners
set spef $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
corner_report "routed, before the ECO"

# Snapshot: master, footprint and location of every cell
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] [$inst getLocation]]
}

set flavours {R L SL}
proc swappable {inst {flops 0}} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master]} {
    return 0
  }
  # A scan flop that launches a hold path may go slower (hold pass only)
  if {$flops && [regexp {^SDFH} $master]} {
    return 1
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The master one step faster (step 1) or slower (step -1), or "" if none
proc flavour_step {inst step} {
  global db flavours
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $flavours $index]
  if {[$db findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# The instances on a path, found through the timer's own pins: looked up by
# name, an instance whose name has brackets (every register) was not found,
# and the run at 2f919bb kept a scan hop 1.57 ps short of hold at FF whose
# launching flop had 548 ps of setup to give.
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && $inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

# 1. Setup
set setup_margin $::env(ECO_SETUP_MARGIN)
set faster 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  if {![llength $paths]} {
    break
  }
  set swaps {}
  foreach path $paths {
    foreach inst [path_insts $path] {
      if {[swappable $inst] && ![dict exists $swaps [$inst getName]]} {
        set master [flavour_step $inst 1]
        if {$master ne ""} {
          dict set swaps [$inst getName] [list $inst $master]
        }
      }
    }
  }
  dict for {name item} $swaps {
    lassign $item inst master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  incr faster [dict size $swaps]
  utl::info FLW 983 "ECO setup pass $pass: [llength $paths] endpoints under $setup_margin ps, [dict size $swaps] cells one flavour faster"
  if {![dict size $swaps]} {
    break
  }
}
# Swapped cells can leave the timer's incremental state stale (one trial read
# -1,078 ps in session and -58.2 ps on the saved database): the parasitics
# are read again before each report and before hold is judged.
proc read_parasitics_again {} {
  global spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_parasitics_again
corner_report "after the setup swaps ($faster)"

# 2. Signal slew (ECO_SLEW_TARGET, ps)
# The slew repair at global route works on estimated wires. In the closure run
# at commit 2f919bb, sign-off read four pins over the top's 320 ps limit at SS
# on the routed top (worst 395.5 ps at a synthesized gate's output), and the
# slice's worst pin stood at 314.8 ps. The driver of every net whose worst pin
# is over ECO_SLEW_TARGET ps at the slow corner, on these extracted wires, goes
# one flavour faster, up to two passes; the hold pass below leaves these
# drivers alone. A faster flavour of the same size drives about 13% (L to SL)
# to 18% (R to L) faster edges on a lumped load at SS, by the kit's tables.
set slew_faster {}
proc eco_slew_drivers {target} {
  global block
  set over {}
  foreach inst [$block getInsts] {
    if {![swappable $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set worst 0.0
      foreach other [$net getITerms] {
        set pin [get_pins -quiet [$other getName /]]
        if {$pin eq ""} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst > $target} {
        dict set over [$inst getName] [list $inst $worst]
      }
    }
  }
  return $over
}
if {[info exists ::env(ECO_SLEW_TARGET)]} {
  # Times are read in the SDC's unit, the picosecond
  set slew_target $::env(ECO_SLEW_TARGET)
  for {set pass 1} {$pass <= 2} {incr pass} {
    set over [eco_slew_drivers $slew_target]
    set stepped 0
    dict for {name item} $over {
      lassign $item inst worst
      set master [flavour_step $inst 1]
      utl::info FLW 992 "ECO slew pass $pass: $name ([[$inst getMaster] getName]) drives a net at [format %.1f $worst] ps[expr {$master eq "" ? ", no faster flavour" : ""}]"
      if {$master ne ""} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        if {$name ni $slew_faster} {
          lappend slew_faster $name
        }
        incr stepped
      }
    }
    utl::info FLW 993 "ECO slew pass $pass: [dict size $over] drivers over $slew_target ps, $stepped one flavour faster"
    incr faster $stepped
    read_parasitics_again
    if {!$stepped} {
      break
    }
  }
  set over [eco_slew_drivers $slew_target]
  utl::info FLW 994 "ECO slew: [dict size $over] drivers still over $slew_target ps"
}

# 3. Port registers' early leaves (ECO_PORT_EARLY, the slice)
# Sign-off holds the port registers within 47.6 ps of their mean clock
# arrival. The flow's estimate does not see how far the depth wait queue's
# record registers run ahead on the routed slice (49.2 ps at SS in the run at
# commit b65de02, within 10 ps on the tree step's estimate); on these
# extracted wires the round does. The driver of each leaf that holds a port
# register more than ECO_PORT_EARLY ps ahead of the mean at the slow corner
# goes one flavour slower, where the registers it clocks keep
# ECO_HOLD_SETUP_GUARD ps of setup at their outputs. Hold, which a later
# capture clock takes from, is repaired after it.
set port_slower 0
# Arrivals as sign-off reads them for port skew: the midpoint of the early
# and late arrival at the clock pin, against the mean over every register.
# In a session of the slow corner alone, on the routed slice of the run at
# b65de02, this gave sign-off's 251.4 ps for the record and 49.1 ps ahead
# (the late arrival alone, 36.6 ps). This round has both corners loaded, so
# its early arrival is the fast corner's: in the run at 2f919bb it read the
# record 40.8 ps ahead of a mean of 243.0 ps.
proc eco_mid_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
proc eco_register_mean {} {
  set pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [eco_mid_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
if {[info exists ::env(ECO_PORT_EARLY)]} {
  source [file join [file dirname [info script]] port_leaf_balance.tcl]
  set port_registers [plb_port_registers {scan_en test_mode}]
  set arrivals [dict create]
  dict for {name inst} $port_registers {
    dict set arrivals $name [eco_mid_arrival [get_pins [[$inst findITerm CLK] getName /]]]
  }
  set mean [eco_register_mean]
  set drivers [dict create]
  dict for {name arrival} $arrivals {
    set early [expr {$mean - $arrival}]
    if {$early <= $::env(ECO_PORT_EARLY)} {
      continue
    }
    set driver [plb_driver [[[dict get $port_registers $name] findITerm CLK] getNet]]
    utl::info FLW 989 "$name [format %.1f $early] ps ahead of the registers' mean ([format %.1f $mean] ps)"
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  dict for {name inst} $drivers {
    set master [flavour_step $inst -1]
    if {$master eq ""} {
      continue
    }
    set setup_slack 1e9
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction == output"] {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && $slack < $setup_slack} {
            set setup_slack $slack
          }
        }
      }
    }
    if {$setup_slack > $::env(ECO_HOLD_SETUP_GUARD)} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr port_slower
    }
  }
  utl::info FLW 990 "ECO port registers: [dict size $drivers] leaf drivers ahead by over $::env(ECO_PORT_EARLY) ps, $port_slower one flavour slower"
  if {$port_slower} {
    read_parasitics_again
    dict for {name inst} $port_registers {
      dict set arrivals $name [eco_mid_arrival [get_pins [[$inst findITerm CLK] getName /]]]
    }
    set mean [eco_register_mean]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    utl::info FLW 991 "ECO port registers after the swaps: mean [format %.1f $mean] ps, [format %.1f [expr {$mean - $earliest}]] ps ahead and [format %.1f [expr {$latest - $mean}]] ps behind at most"
  }
}

# 4. Hold
set hold_margin $::env(ECO_HOLD_MARGIN)
set guard $::env(ECO_HOLD_SETUP_GUARD)
set slower 0
set hold_slowed [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
  # Cells on the missing paths first: a timing query while the paths are
  # read would invalidate them
  set swaps {}
  set count 0
  set candidates [dict create]
  foreach corner {fast slow} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $hold_margin]
    incr count [llength $paths]
    foreach path $paths {
      foreach inst [path_insts $path] {
        dict set candidates [$inst getName] $inst
      }
    }
    unset paths
  }
  dict for {name inst} $candidates {
    if {![swappable $inst 1] || $name in $slew_faster} {
      continue
    }
    set master [flavour_step $inst -1]
    if {$master eq ""} {
      continue
    }
    # The cell's own setup slack, through any of its output pins
    set setup_slack 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $setup_slack} {
        set setup_slack $slack
      }
    }
    if {$setup_slack > $guard} {
      dict set swaps $name [list $inst $master]
    }
  }
  dict for {name item} $swaps {
    lassign $item inst master
    if {![dict exists $hold_slowed $name]} {
      dict set hold_slowed $name [[$inst getMaster] getName]
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  incr slower [dict size $swaps]
  utl::info FLW 984 "ECO hold pass $pass: $count endpoints under $hold_margin ps, [dict size $swaps] cells one flavour slower"
  if {![dict size $swaps]} {
    break
  }
}
read_parasitics_again
corner_report "after the hold swaps ($slower)"

# 4b. Input ports' capture registers (ECO_PORT_HOLD_TARGET, the top)
# A port's data reaches its capture register through the port buffer alone,
# which is of the slowest flavour already, so the hold step above cannot
# lengthen it; and the hold ECO with delay cells could not be routed on the
# top of the run at commit 80858bb (the router stopped with DRT-1231 on a
# pin far from the new cells). There sign-off missed hold by 0.09 ps in shift
# at FF from idx_data[25], whose register is clocked 49 ps after the mean
# arrival that the port's budget counts from, behind leaf clkbuf_leaf_41
# (34.0 ps). The capture side is therefore moved instead: the driver of the
# clock leaf of each input port's capture register that misses
# ECO_PORT_HOLD_TARGET ps goes one flavour faster, so that the register is
# clocked earlier, where every register on the leaf keeps
# ECO_HOLD_SETUP_GUARD ps of setup at its data pins and ECO_HOLD_MARGIN ps
# of hold on the paths that it launches, both read after the swap. The flow's
# constraints see these inputs TOP_PORT_HOLD_MARGIN ps earlier than
# sign-off does, so the target is read that much lower here.
set port_faster 0
# The worst setup slack at the data pins of the registers that a leaf driver
# clocks, and the worst hold slack of the paths that they launch
proc leaf_register_slacks {inst} {
  set setup_slack 1e9
  set hold_slack 1e9
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [get_cells [[$iterm getInst] getName]]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $setup_slack} {
        set setup_slack $slack
      }
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold_slack} {
        set hold_slack $slack
      }
    }
  }
  return [list $setup_slack $hold_slack]
}
if {[info exists ::env(ECO_PORT_HOLD_TARGET)]} {
  source [file join [file dirname [info script]] port_leaf_balance.tcl]
  set port_target [expr {$::env(ECO_PORT_HOLD_TARGET) - $::env(TOP_PORT_HOLD_MARGIN)}]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set leaves [dict create]
    set count 0
    foreach corner {fast slow} {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $port_target] {
        set start [get_property $path startpoint]
        if {![$start is_top_level_port]} {
          continue
        }
        set end [get_property $path endpoint]
        if {[$end is_top_level_port]} {
          continue
        }
        incr count
        set register [sta::sta_to_db_inst [$end instance]]
        set clock_pin [$register findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
          continue
        }
        set driver [plb_driver [$clock_pin getNet]]
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          dict set leaves [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
    # Every candidate with the setup guard goes faster at once; after the
    # parasitics are read again, a leaf whose registers now launch a path
    # under ECO_HOLD_MARGIN goes back.
    set stepped {}
    dict for {name inst} $leaves {
      set master [flavour_step $inst 1]
      if {$master eq ""} {
        utl::info FLW 979 "ECO port hold: leaf driver $name ([[$inst getMaster] getName]) has no faster flavour"
        continue
      }
      lassign [leaf_register_slacks $inst] setup_slack hold_slack
      if {$setup_slack > $guard} {
        dict set stepped $name [list $inst [[$inst getMaster] getName] $master]
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      } else {
        utl::info FLW 981 [format "ECO port hold: leaf driver %s kept (setup %.1f ps at its registers)" $name $setup_slack]
      }
    }
    read_parasitics_again
    set back 0
    dict for {name item} $stepped {
      lassign $item inst old_master master
      lassign [leaf_register_slacks $inst] setup_slack hold_slack
      if {$hold_slack < $hold_margin || $setup_slack < $guard} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$old_master] 0]
        dict unset stepped $name
        incr back
        utl::info FLW 981 [format "ECO port hold: leaf driver %s back to %s (setup %.1f ps, launched hold %.1f ps at its registers as %s)" \
          $name $old_master $setup_slack $hold_slack $master]
      } else {
        utl::info FLW 980 [format "ECO port hold: leaf driver %s %s to %s (setup %.1f ps, launched hold %.1f ps at its registers)" \
          $name $old_master $master $setup_slack $hold_slack]
      }
    }
    if {$back} {
      read_parasitics_again
    }
    set stepped [dict size $stepped]
    utl::info FLW 978 "ECO port hold pass $pass: $count input port endpoints under $port_target ps in the flow's constraints, [dict size $leaves] leaf drivers, $stepped one flavour faster"
    incr port_faster $stepped
    if {!$stepped} {
      break
    }
  }
  corner_report "after the input ports' leaves ($port_faster)"
}

# 5. Setup after the hold swaps
# The hold step judges each cell by its own setup slack but slows all of a
# pass's cells at once, so several cells on one path can together take more
# than the guard. In the release run of commit 80858bb the setup swaps left
# no path under the margin, and the hold swaps then left
# u_event_counters.count_low[3][15] at -2.2 ps at the slow corner (sign-off
# read -2.21 ps). Each pass finds the paths under ECO_SETUP_MARGIN at the
# slow corner and takes every cell on them that the hold step slowed one
# flavour faster again, back to its flavour before the hold step at most.
# Hold that this gives back is left to the hold ECO with delay cells.
set restored 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set swaps {}
  foreach path $paths {
    foreach inst [path_insts $path] {
      set name [$inst getName]
      if {[dict exists $hold_slowed $name] && [[$inst getMaster] getName] ne [dict get $hold_slowed $name]
          && ![dict exists $swaps $name]} {
        set master [flavour_step $inst 1]
        if {$master ne ""} {
          dict set swaps $name [list $inst $master]
        }
      }
    }
  }
  set count [llength $paths]
  unset paths
  dict for {name item} $swaps {
    lassign $item inst master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  incr restored [dict size $swaps]
  utl::info FLW 982 "ECO setup after hold, pass $pass: $count endpoints under $setup_margin ps, [dict size $swaps] hold-slowed cells one flavour faster again"
  if {![dict size $swaps]} {
    break
  }
  read_parasitics_again
}
if {$restored} {
  corner_report "after the setup check of the hold swaps ($restored restored)"
}

# No cell may have been added, removed, moved or changed in footprint
set changed 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 985 "ECO added $name"
  }
  lassign [dict get $before $name] master width height location
  set now [$inst getMaster]
  if {[$now getWidth] != $width || [$now getHeight] != $height || [$inst getLocation] ne $location} {
    utl::error FLW 986 "ECO moved or resized $name ($master to [$now getName])"
  }
  if {[$now getName] ne $master} {
    incr changed
  }
}
if {$count != [dict size $before]} {
  utl::error FLW 987 "ECO removed [expr {[dict size $before] - $count}] cells"
}
utl::info FLW 988 "ECO: $changed cells changed flavour ($faster faster, $slower slower, $restored of the slower steps taken back, $port_faster clock leaf drivers faster), none added, moved or resized"

write_sdc -no_timestamp $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
