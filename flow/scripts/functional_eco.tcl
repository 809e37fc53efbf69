# Functional ECO on the routed top: the control clock gate's enable register
# also loads 1 in the cycle after a ctl_phase pulse
#
# The RTL's next state of enabled_q is enable || (phase_q && !ctl_phase). In
# the routed netlist the gate's enable is a NOR2 of two nets whose OR is
# !enable, so one OAI22 gives the new next state from nets that exist:
# !((phase_qn | ctl_phase) & (a | b)). The register's D pin moves from the
# enable net to the OAI22, and the clock gate keeps the enable.
#
# Outside the build: the top is laid out from rtl/ as it stands. The script
# runs as `make cull_unit-functional-eco` at commit 2566266, on a top built
# from flow/cull_unit/base_rtl.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)
source $::env(LAYER_PARASITICS_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc fail {message} {
  utl::error FLW 980 "functional ECO: $message"
}

proc record {line} {
  puts $::report $line
  utl::info FLW 981 $line
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets of the change
set enable_register [find_inst {u_control_clock.enabled_q$_DFF_P_}]
set phase_register [find_inst {u_control_clock.phase_q$_DFF_P_}]
set enable_net [pin_net $enable_register D]
if {[$enable_net getName] ne "u_control_clock.enable"} {
  fail "enabled_q/D is on [$enable_net getName], not u_control_clock.enable"
}
set enable_driver [net_driver $enable_net]
if {$enable_driver eq "NULL" || ![string match NOR2* [[[$enable_driver getInst] getMaster] getName]]} {
  fail "u_control_clock.enable is not driven by a NOR2"
}
set nor [$enable_driver getInst]
set disable_nets [list [pin_net $nor A] [pin_net $nor B]]
set phase_inverted_net [pin_net $phase_register QN]

# phase_q's D net must carry ctl_phase itself, through buffers only
set phase_net [pin_net $phase_register D]
set net $phase_net
set hops 0
while {[$net getBTerms] eq "" || [[lindex [$net getBTerms] 0] getName] ne "ctl_phase"} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    fail "phase_q/D does not lead back to ctl_phase"
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![regexp {^(BUF|HB)} $master] || [incr hops] > 20} {
    fail "phase_q/D reaches $master on its way to ctl_phase"
  }
  set net [pin_net [$driver getInst] A]
}
record "phase_q/D: [$phase_net getName], ctl_phase through $hops buffers"
record "enable: [$enable_net getName] = NOR2 [$nor getName] of [join [lmap n $disable_nets {$n getName}] {, }]"

# Snapshot of every placed cell
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# The incremental global router notes only the changes made after it starts,
# so it starts before the new net exists.
global_route -start_incremental

# The new cell and net
set master_name $::env(ECO_CELL)
set master [$db findMaster $master_name]
if {$master eq "NULL"} {
  fail "$master_name is not in the library"
}
set cell [odb::dbInst_create $block $master u_control_clock.enable_next_gate]
set next_net [odb::dbNet_create $block u_control_clock.enable_next]
[$cell findITerm A1] connect $phase_inverted_net
[$cell findITerm A2] connect $phase_net
[$cell findITerm B1] connect [lindex $disable_nets 0]
[$cell findITerm B2] connect [lindex $disable_nets 1]
[$cell findITerm Y] connect $next_net
set d_pin [$enable_register findITerm D]
$d_pin disconnect
$d_pin connect $next_net
set touched_nets [list $next_net $enable_net $phase_inverted_net $phase_net {*}$disable_nets]
record "cell added: [$cell getName] ($master_name)"
record "net added: [$next_net getName] ([$cell getName]/Y to [$enable_register getName]/D)"
record "pin moved: [$enable_register getName]/D from [$enable_net getName] to [$next_net getName]"

# Site for the new cell
# The rows are filled, so the cell takes the place of fill cells. We look for
# a run of adjacent fill cells in the rows near the register that is wide
# enough and leaves no one-site gap, nearest the register first; the rest of
# the run is filled again.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [expr {[$master getWidth] / $site_width}]
set target_x [expr {([[$enable_register getBBox] xMin] + [[$enable_register getBBox] xMax]) / 2}]
set target_y [[$enable_register getBBox] yMin]
set window [expr {20 * $row_height}]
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
      if {$spare >= 0 && $spare != 1} {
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
  fail "no run of fill cells for $master_name within [expr {$window / 1000.0}] um of the register"
}
lassign $best x y run
set orient [[lindex $run 0] getOrient]
foreach inst $run {
  record "fill removed: [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}
$cell setOrient $orient
$cell setLocation $x $y
$cell setPlacementStatus PLACED
record [format "cell placed: %s at (%.3f, %.3f) %s, %.2f um from the register" [$cell getName] \
  [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient [expr {$best_distance / 1000.0}]]

# Fill the rest of the run; only empty sites get fill
set fill_before [dict create]
foreach inst [$block getInsts] {
  dict set fill_before [$inst getName] 1
}
source [file dirname [info script]]/fill_rows.tcl
foreach inst [$block getInsts] {
  if {![dict exists $fill_before [$inst getName]]} {
    record "fill added: [$inst getName] ([[$inst getMaster] getName])"
  }
}

# Nothing of the base may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    record "moved: $name"
    incr moved
  }
}
if {$moved} {
  fail "$moved cells of the base moved"
}

# Wires of the touched nets, then incremental routing
# The router treats nets that keep their wires as routed, so its first pass
# routes only these.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  record "net rerouted: [$net getName]"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_functional_eco.rpt

set drc_report $::env(REPORTS_DIR)/5_functional_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)

# Every touched net must have its wires again
foreach net $touched_nets {
  if {[$net getWire] eq "NULL"} {
    fail "[$net getName] has no wires after routing"
  }
}
set markers [expr {[file exists $drc_report] ? [llength [regexp -all -inline -line {^\s*srcs:} [read [open $drc_report]]]] : 0}]
record "router markers left: $markers"
if {$markers} {
  fail "$markers markers left by the router (see $drc_report)"
}

close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
