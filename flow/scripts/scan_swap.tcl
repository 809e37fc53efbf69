# Scan flops
# DFFHQN and SDFH of one drive have the same QN and clock pins, so each flop is
# rebuilt under its own name with the scan twin and keeps its place. The kit's
# scan flops open only on a rising edge, so any other register stops the run.
# Flops that an earlier step swapped already are taken as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_flops {}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    lappend scan_flops $scan_inst
    incr swapped
  } elseif {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
  } elseif {[$master isSequential] && ![string match ICG* $master_name] && ![$master isBlock]} {
    utl::error FLW 932 "[$inst getName] is a $master_name, which has no scan twin"
  }
}
utl::info FLW 933 "$swapped of [llength $scan_flops] flops swapped for scan flops here"
