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

proc slew_upsize_drivers {limit_ps target_pct} {
  set target [expr {$limit_ps * $target_pct / 100.0}]
  set db [ord::get_db]
  set resized 0
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV)x} [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    for {set step 0} {$step < 3 && [get_property $pin slew_max] > $target} {incr step} {
      set bigger [slew_upsize_ladder [[$inst getMaster] getName]]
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
  utl::info FLW 973 "drivers over [format %.0f $target] ps of output slew: $resized size steps, $left still over"
}
