# Flat timing of both levels in OpenSTA, one corner a session

set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

# Libraries and netlists
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design cull_unit

# Parasitics
# Each slice instance takes the block's own SPEF under its instance path.
read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == cull_slice" *]
puts "FLAT slices [llength $slices]"
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
report_parasitic_annotation -report_unannotated > $report/annotation.rpt

# Unannotated drivers
# A driver with no load (a clock tree's dummy load, an unused macro output or
# an unread input bit) has nothing to annotate. Every other one is a miss.
set missing 0
set dangling 0
set partial 0
foreach line [split [read [open $report/annotation.rpt]] "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name not found"
    }
    set loads {}
    if {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads]} {
        incr missing
        if {$missing <= 10} {
            puts "unannotated: $name"
        }
    } else {
        incr dangling
    }
}
puts "FLAT unannotated $missing partial $partial dangling $dangling"

# Constraints
# The slices' memories have a typical view only. The top's constraints leave
# them out, since the slices are blocks there, so they get the slice's 10% here.
# The estimate has no clock tree at the top, so every clock stays ideal.
set ::clock_tree_built [expr {$::env(FLAT_ESTIMATE) ? 0 : 1}]
read_sdc $::env(FLAT_SDC)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Checks
if {$corner eq "slow"} {
    set side max
} else {
    set side min
}
report_worst_slack -$side -digits 2
report_tns -$side -digits 2
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report/paths.rpt
report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -format summary -digits 2 > $report/summary.rpt
puts "FLAT done"
