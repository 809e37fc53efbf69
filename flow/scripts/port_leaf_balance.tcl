# Early clock leaves of the port registers delayed towards their mean
#
# Sign-off holds every register on a port path within 47.6 ps (5% of the
# period) of those registers' mean clock arrival, at every corner. On the
# release run the slice's earliest port register (a depth wait queue record,
# on a leaf of its gated tree that the split does not touch) was already
# 42.4 ps ahead of the mean at SS. With every wide leaf split (commit
# 07988e0) the mean moved 12 ps later and the same register read 61.3 ps
# ahead. After the split, each leaf net that holds port registers whose mean
# arrival is more than PORT_LEAF_EARLY ps ahead of the port registers' mean
# gets BUFx4 stages in front of its driver, one at a time, while it is still
# more than PORT_LEAF_TARGET ps ahead, four at most; a stage that would leave
# it further behind than it was ahead comes out again. Arrivals are the flow's
# placement estimate at the slow corner, with the clock wires at the
# platform's own clock value (51 ohm and 0.145 fF a micron) rather than the
# M5 value that the tree is built and repaired against: on the release run's
# tree-step database the port registers' mean then read 291.2 ps at SS
# against sign-off's 290.1 ps on the routed slice (276.0 ps on M5), and the
# depth wait queue record 35.9 ps early against sign-off's 42.4 ps (26.6 ps
# on M5). The flow's clock values return afterwards.
#
# Port registers are those that a data input reaches or that reach an output,
# through logic alone; the clock, scan enable and test mode ports are left
# out, as sign-off's functional mode holds the last two constant.

proc plb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc plb_arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

proc plb_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc plb_platform_clock_rc {} {
  set source [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $source]
  close $source
  if {![regexp -line {^set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    utl::error FLW 969 "no clock wire values in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
}

# Port registers (name to instance): reached from a data input, or reaching
# an output, through logic alone
proc plb_port_registers {skipped_ports} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $skipped_ports} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[plb_is_register $inst]} {
      dict set registers [$inst getName] $inst
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[plb_is_register $inst]} {
      dict set registers [$inst getName] $inst
    }
  }
  if {[dict size $registers] == 0} {
    utl::error FLW 964 "no port register found"
  }
  return $registers
}

proc port_leaf_balance {early_limit target skipped_ports} {
  plb_platform_clock_rc
  set block [ord::get_db_block]
  set registers [plb_port_registers $skipped_ports]

  # Port registers by leaf net
  set leaves [dict create]
  set arrivals {}
  dict for {name inst} $registers {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set arrival [plb_arrival $clock]
    lappend arrivals $arrival
    dict lappend leaves [[$clock getNet] getName] $clock
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
  utl::info FLW 965 "[llength $arrivals] port registers on [dict size $leaves] clock nets, mean [format %.1f $mean] ps, [format %.1f $spread] ps at most from it"

  set delayed 0
  set stages 0
  dict for {net_name clocks} $leaves {
    set net [$block findNet $net_name]
    set leaf_mean [expr {[tcl::mathop::+ {*}[lmap iterm $clocks {plb_arrival $iterm}]] / [llength $clocks]}]
    set early [expr {$mean - $leaf_mean}]
    if {$early <= $early_limit} {
      continue
    }
    set driver [plb_driver $net]
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match BUF* $driver_master]} {
      set delayed_pin [$driver_inst findITerm A]
    } elseif {[string match ICG* $driver_master]} {
      set delayed_pin [$driver_inst findITerm CLK]
    } else {
      utl::warn FLW 966 "$net_name: [format %.1f $early] ps early, driven by $driver_master, left"
      continue
    }
    set first_early $early
    lassign [$driver_inst getLocation] x y
    set count 0
    while {$early > $target && $count < 4} {
      set parent [$delayed_pin getNet]
      set name "[$driver_inst getName]_port_delay_$count"
      set stage_net [odb::dbNet_create $block ${name}_net]
      $stage_net setSigType CLOCK
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
      $delayed_pin disconnect
      $delayed_pin connect $stage_net
      [$stage findITerm A] connect $parent
      [$stage findITerm Y] connect $stage_net
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      estimate_parasitics -placement
      set leaf_mean [expr {[tcl::mathop::+ {*}[lmap iterm $clocks {plb_arrival $iterm}]] / [llength $clocks]}]
      set before $early
      set early [expr {$mean - $leaf_mean}]
      # A stage that overshoots further than the leaf was early comes out
      if {$early < 0.0 && -$early > $before} {
        $delayed_pin disconnect
        $delayed_pin connect $parent
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $stage_net
        estimate_parasitics -placement
        set early $before
        break
      }
      incr count
    }
    incr delayed
    incr stages $count
    utl::info FLW 967 "$net_name: [llength $clocks] port registers [format %.1f $first_early] ps early, [format %.1f $early] ps after $count BUFx4"
  }
  utl::info FLW 968 "$delayed port register leaves delayed by $stages buffers"
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
