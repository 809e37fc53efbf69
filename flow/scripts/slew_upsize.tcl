# Buffers and inverters whose output is over the slew target, one size up
#
# On a trial of the top from the release run's placement, slew repair at
# global route found 200 violations and mended 118 nets; sign-off then read
# 15 pins over at SS (up to 0.383 ns), every one the output of a BUFx2 or
# INVx4 that drives two or four slices' inputs across the spine (190 to
# 245 um). repair_design resized none of them. Each such driver, with its
# output over SLEW_UPSIZE_TARGET percent of the slew limit on the present
# estimate, takes the next size of its own threshold flavour, up to three
# times; detailed placement legalises it afterwards. It must run inside
# incremental global routing: outside it, the next timing repair stopped with
# EST-0104 (inconsistent parasitics state) after 438 size steps on the top,
# in a version that judged each driver by the worst slew anywhere on its net
# rather than at its own output.

proc slew_upsize_ladder {name} {
  if {![regexp {^(BUF|INV)x(\w+?)_ASAP7_75t_(\w+)$} $name -> kind size flavour]} {
    return {}
  }
  set ladders {BUF {2 4 6f 8 12 16f} INV {2 3 4 5 6 8 11 13}}
  set ladder [dict get $ladders $kind]
  set index [lsearch -exact $ladder $size]
  if {$index < 0 || $index == [llength $ladder] - 1} {
    return {}
  }
  return [format "%sx%s_ASAP7_75t_%s" $kind [lindex $ladder [expr {$index + 1}]] $flavour]
}

# With SLEW_UPSIZE_LOGIC = 1, a logic gate with a single output Y is a
# candidate too: it takes the smallest cell of its own name stem and flavour
# that is larger and equivalent by its Liberty functions (sta::equiv_cells),
# and that the session may use. In the closure run at commit 2f919bb the
# top's worst pin in sign-off (395.5 ps) was the output of a synthesized gate,
# which the buffer and inverter ladder does not reach.
proc slew_upsize_equivalent {name} {
  if {![regexp {^(\w+?)x(\w+)_ASAP7_75t_(R|L|SL)$} $name -> stem size flavour]} {
    return {}
  }
  set current [lindex [get_lib_cells -quiet */$name] 0]
  if {$current eq ""} {
    return {}
  }
  set area [get_property $current area]
  set best {}
  set best_area 0
  foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$flavour] {
    set cell_area [get_property $cell area]
    if {$cell_area <= $area || [get_property $cell dont_use]} {
      continue
    }
    if {![sta::equiv_cells $current $cell]} {
      continue
    }
    if {$best eq "" || $cell_area < $best_area} {
      set best [get_name $cell]
      set best_area $cell_area
    }
  }
  return $best
}

proc slew_upsize_drivers {limit_ps target_pct} {
  set target [expr {$limit_ps * $target_pct / 100.0}]
  set db [ord::get_db]
  set resized 0
  set left 0
  set unfound 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set logic [expr {[info exists ::env(SLEW_UPSIZE_LOGIC)] && $::env(SLEW_UPSIZE_LOGIC)}]
    if {![regexp {^(BUF|INV)x} [$master getName]]} {
      if {!$logic || [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
        continue
      }
      set outputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          incr outputs
        }
      }
      if {$outputs != 1} {
        continue
      }
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/Y]
    if {$pin eq ""} {
      incr unfound
      continue
    }
    for {set step 0} {$step < 3 && [get_property $pin slew_max] > $target} {incr step} {
      set bigger [slew_upsize_ladder [[$inst getMaster] getName]]
      if {$bigger eq "" && ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
        set bigger [slew_upsize_equivalent [[$inst getMaster] getName]]
      }
      if {$bigger eq "" || [$db findMaster $bigger] eq "NULL"} {
        break
      }
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
      incr resized
    }
    if {[get_property $pin slew_max] > $target} {
      incr left
    }
  }
  utl::info FLW 973 "drivers over [format %.0f $target] ps of output slew: $resized size steps, $left still over, $unfound outputs not found in the timer"
}
