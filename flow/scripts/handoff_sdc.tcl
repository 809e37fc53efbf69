# Constraints of one mode at one corner on a level's routed database, written out for the hand-off

# One corner a session
# The register nearest the mean clock arrival, which the port delays refer to,
# moves from corner to corner, and sign-off picks it at each corner. Each
# corner's file is therefore written with that corner's views alone.
set corner $::env(HANDOFF_CORNER)
set lib_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach lib [concat $::env([dict get $lib_lists $corner]) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Clock gates
# The kit's ICG cells carry conditional GCLK arcs with only a falling edge.
# While SE or ENA is held at 1, OpenSTA (3.1.0, and the flow's OpenROAD) drops
# the plain arc beside them, so the gate passes no rising edge and its
# registers get no clock. The test enables are held at 0 while the constraints
# are read, so that every register counts towards the mean clock arrival that
# the port delays refer to.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set test_enables {}
foreach gate $gates {
  lappend test_enables [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
}
if {[llength $test_enables]} {
  suppress_message STA 1521
  set_case_analysis 0 $test_enables
}

# The mode's constraints source the sign-off's port budget helpers, which name
# the register clock pin nearest the mean clock arrival as the reference of
# every port delay. write_sdc keeps that pin by name, so the copy reads
# without the helpers.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
if {[llength $test_enables]} {
  unset_case_analysis $test_enables
  unsuppress_message STA 1521
}
report_clock_properties

# Gates held open
set open_gates {}
foreach gate $gates {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {SE ENA} && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend open_gates $gate
      break
    }
  }
}
puts "Clock gates held open: [llength $open_gates] of [llength $gates]"
file mkdir [file dirname $::env(HANDOFF_SDC)]

# Test mode on the pins it selects
# A mode that holds gates open by case analysis on ports leaves their
# registers untimed in those tools. The case analysis is moved from the ports
# to the pins that they reach outside the fan-in of the gates' test enables,
# such as the slices' test_mode pins at the top. The ports then drive only
# the test enables, and they get the mode's widest input delay so that those
# checks are timed.
if {[llength $open_gates]} {
  set cone [dict create]
  set open_enables [dict create]
  set clocks {}
  set work {}
  foreach gate $open_gates {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    dict set open_enables [get_full_name $pin] 1
    lappend work $pin
    foreach clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] {
      lappend clocks [get_full_name $clock]
    }
  }
  while {[llength $work]} {
    set pin [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $cone [get_full_name $pin]]} {
      continue
    }
    dict set cone [get_full_name $pin] 1
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        lappend work $input
      }
    }
  }

  set block [ord::get_db_block]
  set held_ports {}
  set held_names {}
  set work {}
  foreach port [all_inputs] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
      lappend held_ports $port
      lappend held_names [get_full_name $port]
      lappend work [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
    }
  }
  set held_pins [dict create]
  set seen [dict create]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {![dict exists $cone $name]} {
        dict lappend held_pins [sta::pin_sim_logic_value $load] $load
      } elseif {![dict exists $open_enables $name]} {
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          lappend work [get_nets -of_objects $output]
        }
      }
    }
  }

  set widest 0
  set scratch [file rootname $::env(HANDOFF_SDC)]_ports.sdc
  write_sdc -no_timestamp $scratch
  set channel [open $scratch]
  foreach {match delay} [regexp -all -inline {set_input_delay ([0-9.]+) [^\n]*-max } [read $channel]] {
    set widest [expr {max($widest, $delay)}]
  }
  close $channel
  file delete $scratch

  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [array names ::clock_arrival::chosen [lindex $clocks 0],*] eq ""} {
    error "open clock gates on clocks {$clocks}, expected one clock with a reference register"
  }
  set reference $::clock_arrival::chosen([lindex [array names ::clock_arrival::chosen [lindex $clocks 0],*] 0])

  unset_case_analysis $held_ports
  dict for {value pins} $held_pins {
    if {$value ni {0 1}} {
      error "[llength $pins] pins reached by held ports have no constant value"
    }
    set_case_analysis $value $pins
  }
  set_input_delay $widest -clock [lindex $clocks 0] -reference_pin $reference -max $held_ports
  set_input_delay 0 -clock [lindex $clocks 0] -reference_pin $reference -min $held_ports
  puts "Case analysis of [join $held_names {, }] moved to [llength [concat {*}[dict values $held_pins]]] pins outside the test enables' fan-in ([dict size $seen] pins reached), input delay $widest"

  foreach gate $open_gates {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        error "[get_full_name $pin] still held at 1"
      }
    }
  }
}

write_sdc -no_timestamp $::env(HANDOFF_SDC)

# Library names left out of the derated cells, since every corner's views
# have library names of their own
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# Generated by flow/scripts/handoff_sdc.tcl (make handoff) from [file tail $::env(HANDOFF_SDC_SOURCE)]"
puts $channel "# on $::env(RESULTS_DIR)/6_final.odb with the $corner corner's views. Do not edit."
if {[llength $open_gates]} {
  puts $channel "# The case analysis of [join $held_names {, }] stands on the pins that they reach outside the"
  puts $channel "# clock gates' test enables, because OpenSTA 3.1.0 passes no rising clock edge through"
  puts $channel "# a kit ICG cell whose SE is held at 1. The ports get an input delay for those checks."
}
puts -nonewline $channel $text
close $channel
