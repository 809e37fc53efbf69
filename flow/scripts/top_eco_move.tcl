# Move ECO on the routed top: listed cells move onto fill in their row, their
# nets and the listed nets are routed again
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_masters $::env(FILL_CELLS)
proc is_fill {inst} {
  set m [[$inst getMaster] getName]
  foreach f $::fill_masters { if {[string match $f $m]} { return 1 } }
  return [string match {FILL*} $m]
}
global_route -start_incremental
set touched [dict create]
foreach {name x_um} $::env(ECO_MOVES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 996 "ECO move: $name not found" }
  set box [$inst getBBox]
  set width [$box dx]
  set y [$box yMin]
  set x [expr {round($x_um * $dbu)}]
  # fill cells under the new place, in the same row
  set under {}
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {$other eq $inst || [$b yMin] != $y} continue
    if {[$b xMax] <= $x || [$b xMin] >= $x + $width} continue
    if {![is_fill $other]} { utl::error FLW 997 "ECO move: [$other getName] ([[$other getMaster] getName]) stands at the new place of $name" }
    lappend under $other
  }
  foreach f $under { odb::dbInst_destroy $f }
  lassign [$inst getLocation] x0 y0
  $inst setLocation $x $y
  utl::info FLW 998 [format "ECO move: %s from %.3f to %.3f um (row %.3f), %d fill cells removed" $name [expr {$x0/double($dbu)}] [expr {$x/double($dbu)}] [expr {$y/double($dbu)}] [llength $under]]
  foreach it [$inst getITerms] {
    set n [$it getNet]
    if {$n ne "NULL" && [$n getSigType] ni {POWER GROUND}} { dict set touched [$n getName] 1 }
  }
}
foreach name $::env(ECO_REROUTE) { dict set touched $name 1 }
# The places given up and any gap left are filled again
filler_placement $fill_masters
check_placement -verbose
set destroyed 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 999 "ECO move: net $name not found" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
utl::info FLW 990 "ECO move: wires of $destroyed nets destroyed: [dict keys $touched]"
global_route -end_incremental
global_connect
set drc_report $::env(REPORTS_DIR)/5_move_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
file copy -force $::env(RESULTS_DIR)/[file rootname $::env(ECO_INPUT)].sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
