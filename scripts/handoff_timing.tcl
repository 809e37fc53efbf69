# The top's hand-off netlist, SPEF and SDC in OpenSTA, one mode and corner a session

set report $::env(TIMING_REPORT)
file mkdir $report

# Libraries, netlist and parasitics
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}

# The slices' late view times setup and the early one hold, as a chip reads them
read_liberty -max $::env(TIMING_BLOCK_LATE)
read_liberty -min $::env(TIMING_BLOCK_EARLY)
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_DESIGN)
read_spef $::env(TIMING_SPEF)

# Drivers left without parasitics
# A driver with no load (a tree's dummy load, an unused macro output) has
# nothing to annotate, so only drivers with loads count.
report_parasitic_annotation -report_unannotated > $report/annotation.rpt
set channel [open $report/annotation.rpt]
set unannotated 0
foreach line [split [read $channel] "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
close $channel
puts "TIMING unannotated $unannotated"

# Constraints
# The hand-off SDC assumes the block's own tree, so clocks are propagated as
# they are in sign-off.
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Endpoints without a check
check_setup -verbose -unconstrained_endpoints > $report/unconstrained.rpt
set channel [open $report/unconstrained.rpt]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} [read $channel] -> unconstrained
close $channel
puts "TIMING unconstrained $unconstrained"

# Worst setup and hold
foreach {side check} {max setup min hold} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts "TIMING $check none"
  } else {
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts "TIMING $check [format %.2f [get_property $worst slack]] $start $end"
  }
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 2 > $report/${check}_paths.rpt
}

# Signal slew, every pin and port against one limit
set limit $::env(TIMING_SLEW_LIMIT)
set over 0
set worst_pin ""
set worst_slew 0
foreach object [concat [get_pins -filter "direction != internal" *] [get_ports *]] {
  set slew [get_property $object slew_max]
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $object]
  }
}
puts "TIMING slew $over [format %.1f $worst_slew] $worst_pin"
