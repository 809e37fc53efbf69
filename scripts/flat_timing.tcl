# Flat timing of both levels in OpenSTA, one mode and corner a session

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
# The estimate has no clock tree at the top, so every clock stays ideal.
set ::clock_tree_built [expr {$::env(FLAT_ESTIMATE) ? 0 : 1}]

# Port budgets
# The top's constraints count its ports from the mean clock arrival of the
# registers that the top's own run sees, where slices and memories are blocks.
# The clock is held at each slice's entry and at every memory while they are
# read, since the slices' flops would otherwise draw the reference register
# later, by about 5 ps.
set slice_entries {}
foreach slice $slices {
    set prefix [get_full_name $slice]/
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet ${prefix}clk]] {
        if {[string first $prefix [get_full_name $pin]] == 0} {
            lappend slice_entries $pin
        }
    }
}
set memory_clocks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
        lappend memory_clocks $pin
    }
}
puts "FLAT held clock pins [llength $slice_entries] slice entries [llength $memory_clocks] memories"
set held_clock_pins [concat $slice_entries $memory_clocks]
if {[llength $held_clock_pins]} {
    set_case_analysis 0 $held_clock_pins
}
read_sdc $::env(FLAT_SDC)
if {[llength $held_clock_pins]} {
    unset_case_analysis $held_clock_pins
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    puts "FLAT reference $clock $pin"
}

# Slice memories
# The slices' memories have a typical view only. The top's constraints leave
# them out, since the slices are blocks there, so they get the slice's 10% here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Checks
foreach {side check} {max setup min hold} {
    report_worst_slack -$side -digits 2
    report_tns -$side -digits 2
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $report/${check}_paths.rpt
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -format summary -digits 2 > $report/${check}_summary.rpt
}

# Endpoints without a check
# check_setup prints nothing when every endpoint has one.
check_setup -verbose -unconstrained_endpoints > $report/unconstrained.rpt
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} [read [open $report/unconstrained.rpt]] -> unconstrained
puts "FLAT unconstrained endpoints $unconstrained"

# Slice mode
# Each slice's own constraints hold these pins for the mode. The values must
# follow from the top's ports, or the run times a mode that neither level's
# constraints describe.
foreach slice $slices {
    set prefix [get_full_name $slice]/
    foreach {port value} $::env(FLAT_SLICE_CASES) {
        set seen {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $prefix$port]] {
            if {[string first $prefix [get_full_name $pin]] == 0 && [get_property $pin direction] eq "input"} {
                lappend seen [sta::pin_sim_logic_value $pin]
            }
        }
        puts "FLAT case $prefix$port $value [join [lsort -unique $seen] ,]"
    }
}
puts "FLAT done"
