# Port timing of one level at one corner in OpenSTA, for the model accuracy check

# Libraries
# A block's late and early views are read as a chip reads them, for the
# latest and the earliest paths of the one corner.
foreach library $::env(ACCURACY_LIBS) {
  read_liberty $library
}
foreach library $::env(ACCURACY_LATE_LIBS) {
  read_liberty -max $library
}
foreach library $::env(ACCURACY_EARLY_LIBS) {
  read_liberty -min $library
}
read_verilog $::env(ACCURACY_NETLIST)
link_design $::env(ACCURACY_TOP)

# Parasitics
# A driver without a load (a clock tree's dummy load, an unused memory output
# or an unread input) has nothing to annotate. Every other one is counted.
if {$::env(ACCURACY_SPEF) ne ""} {
  read_spef $::env(ACCURACY_SPEF)
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set missing 0
  set partial unknown
  foreach line [split $annotation "\n"] {
    regexp {^Found (\d+) partially unannotated drivers} $line -> partial
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr missing
      puts "unannotated: $name"
    }
  }
  puts "ACCURACY unannotated $missing partial $partial"
}

# Boundary
# The views are written without derates or uncertainty, so neither is set here.
set period $::env(ACCURACY_PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_load $::env(ACCURACY_LOAD) [all_outputs]
set_input_transition $::env(ACCURACY_INPUT_TRANSITION) [all_inputs]

# Mode
foreach {value port} $::env(ACCURACY_PORT_CASES) {
  set_case_analysis $value [get_ports $port]
}
foreach {value pin} $::env(ACCURACY_PIN_CASES) {
  set_case_analysis $value [get_pins $pin]
}

report_clock_latency -digits 2

# Worst slack through each port
# OpenSTA gives INF where no path passes, but 0 on an unconnected or constant
# port, so a slack of exactly 0 is confirmed by a path search.
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "INF" || $slack >= 1e29} {
    return none
  }
  if {$slack == 0} {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side]
    }
    if {![llength $ends]} {
      return none
    }
  }
  return [format %.3f $slack]
}

set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input" && $name ni $data_inputs} {
    puts "ACCURACY clock $name"
    continue
  }
  puts "ACCURACY port $name $direction max [port_slack $port max] min [port_slack $port min]"
}
puts "ACCURACY done"
