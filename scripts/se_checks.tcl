# Setup and hold checks on the scan flops' SE pins under one mode's SDC, at one corner
set corner $::env(SE_CORNER)
foreach lib [glob $::env(SE_LIBDIR)/asap7sc7p5t_*_${corner}_*] { read_liberty $lib }
foreach lib $::env(SE_MACRO_LIBS) { read_liberty $lib }

read_db $::env(SE_DB)
if {$::env(SE_SPEF) ne ""} {
  read_spef $::env(SE_SPEF)
} else {
  source $::env(SE_RC)
  estimate_parasitics -placement
}
set ::clock_tree_built $::env(SE_TREE)
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the
# gates' test enables are held at 0 and every gated register keeps its clock
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
set test_enables {}
foreach gate $gates { lappend test_enables [get_pins -of_objects $gate -filter "lib_pin_name == SE"] }
puts "SE gates [llength $gates]"
suppress_message STA 1521
if {[llength $test_enables]} { set_case_analysis 0 $test_enables }
read_sdc $::env(SE_SDC)
if {$::env(SE_TREE)} { set_propagated_clock [all_clocks] }

set se_pins {}
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[string match SDFH* $ref]} {
    lappend se_pins [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  }
}
puts "SE pins [llength $se_pins]"
set with_setup 0; set with_hold 0; set worst_setup 1e9; set worst_hold 1e9; set ws ""; set wh ""
foreach pin $se_pins {
  set s [get_property $pin slack_max]
  set h [get_property $pin slack_min]
  if {$s ne "" && abs($s) < 1e20} { incr with_setup; if {$s < $worst_setup} { set worst_setup $s; set ws [get_full_name $pin] } }
  if {$h ne "" && abs($h) < 1e20} { incr with_hold; if {$h < $worst_hold} { set worst_hold $h; set wh [get_full_name $pin] } }
}
puts "SE checked setup $with_setup hold $with_hold of [llength $se_pins]"
puts "SE worst setup $worst_setup at $ws"
puts "SE worst hold $worst_hold at $wh"
report_checks -path_delay max -to [get_pins $ws] -format full_clock_expanded -digits 2
report_checks -path_delay min -to [get_pins $wh] -format full_clock_expanded -digits 2
check_setup -verbose -unconstrained_endpoints
if {$with_setup != [llength $se_pins] || $with_hold != [llength $se_pins]} {
  puts "SE FAIL: not every SE pin is checked"
  exit 1
}
puts "SE done"
