# Layer parasitics scaled to sign-off's extraction, for slew repair alone
#
# Sign-off extracts with OpenRCX and the kit's rules, which read about 1.8
# times the platform's layer resistance and 1.25 times its capacitance. On
# the slice's release build the net that a BUFx6f drives to 29 loads over
# 67 um read 240 ps of slew at SS on the flow's global-route estimate, under
# the repair's target of 256 ps, and 364 ps in sign-off; the same estimate
# with resistance times 1.8 and capacitance times 1.25 read 360 ps (wire
# capacitance 31.5 fF against 39.7 fF extracted). GRT_SLEW_RC_SCALE holds
# the two factors. Slew repair runs on the scaled values, and the platform's
# values (LAYER_PARASITICS_FILE) return for timing repair, whose margins
# were set against them.

proc slew_rc_scaled {} {
  if {![info exists ::env(GRT_SLEW_RC_SCALE)]} {
    return 0
  }
  lassign $::env(GRT_SLEW_RC_SCALE) r_scale c_scale
  set source [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $source]
  close $source
  set layers 0
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)} $text] {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $r_scale}] \
      -capacitance [expr {$capacitance * $c_scale}]
    incr layers
  }
  if {$layers == 0} {
    utl::error FLW 970 "no layer values found in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  utl::info FLW 971 "slew repair on $layers layers at [format %.2f $r_scale] times the resistance and [format %.2f $c_scale] times the capacitance"
  return 1
}

proc slew_rc_restore {} {
  source $::env(LAYER_PARASITICS_FILE)
  utl::info FLW 972 "layer parasitics of $::env(LAYER_PARASITICS_FILE) restored"
}
