# Top pin order and edges

global pin_block pin_dbu
set pin_block [ord::get_db_block]
set pin_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$pin_block getDieArea]
set die_width [expr {double([$die xMax]) / $pin_dbu}]
set die_height [expr {double([$die yMax]) / $pin_dbu}]

# Bit names of the ports matching each pattern, busses from bit 0 upwards
proc port_bits {patterns} {
    global pin_block
    set bits {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$pin_block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
                regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
                lappend matched [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
            }
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 $matched]] {
            if {[lindex $entry 2] ni $bits} {
                lappend bits [lindex $entry 2]
            }
        }
    }
    return $bits
}

# Track positions along one edge, every step-th track from the centre out,
# skipping the bands of the supply straps that run on the same layer
proc edge_slots {count centre offset pitch step low high straps} {
    lassign $straps strap_offset strap_pitch strap_band
    set slots {}
    set first [expr {round(($centre - $offset) / $pitch)}]
    for {set k 0} {[llength $slots] < $count} {incr k} {
        foreach side [expr {$k == 0 ? {1} : {1 -1}}] {
            set position [expr {$offset + ($first + $side * $k * $step) * $pitch}]
            if {$position < $low || $position > $high} continue
            set phase [expr {fmod($position - $strap_offset + 1.0, $strap_pitch) - 1.0}]
            if {$phase > -0.3 && $phase < $strap_band + 0.3} continue
            lappend slots $position
        }
        if {$k * $step * $pitch > $high - $low} {
            error "edge_slots: $count pins do not fit between $low and $high"
        }
    }
    return [lsort -real [lrange $slots 0 [expr {$count - 1}]]]
}

proc place_group {bits edge layer centre low high straps step} {
    global pin_dbu
    set die [[ord::get_db_block] getDieArea]
    set width [expr {double([$die xMax]) / $pin_dbu}]
    set height [expr {double([$die yMax]) / $pin_dbu}]
    # M6 and M7 tracks share offset and pitch; every step-th track is used
    set slots [edge_slots [llength $bits] $centre 0.016 0.064 $step $low $high $straps]
    foreach bit $bits position $slots {
        switch $edge {
            west  {place_pin -pin_name $bit -layer $layer -location [list 0.2 $position] -pin_size {0.4 0.032}}
            east  {place_pin -pin_name $bit -layer $layer -location [list [expr {$width - 0.2}] $position] -pin_size {0.4 0.032}}
            north {place_pin -pin_name $bit -layer $layer -location [list $position [expr {$height - 0.2}]] -pin_size {0.032 0.4}}
            south {place_pin -pin_name $bit -layer $layer -location [list $position 0.2] -pin_size {0.032 0.4}}
        }
    }
    return [llength $bits]
}

# Bands of the top's M6 and M7 supply straps (start, pitch, width of the pair)
# The grid's offsets (flow/scripts/top_pdn.tcl) place the centre line of a
# pair's first strap, so a band starts half a strap width below or west of
# it: M6 at 0.513 - 0.288 / 2 = 0.369 um, M7 at 1.0 - 0.544 / 2 = 0.728 um.
# Taken as starting at the offsets themselves, the bands left the pins 0.3 um
# clear of their east and north ends but only 0.028 um of the M7 straps' west
# edges, and in the run of commit 6cdb65b axi_rdata[13] stood 0.056 um west
# of a VSS strap. On the 211.68 um die the last M6 pair (210.969 to
# 211.641 um) lies under the north pins, so that pin could be reached neither
# on M6 nor along the strap on M7, and the router left it shorted to VDD on
# M6, as in the run of commit 012cffe.
set m6_straps [list [expr {0.513 - 0.288 / 2}] 5.4 0.672]
set m7_straps [list [expr {1.0 - 0.544 / 2}] 10.8 1.184]

# West and east pins on every fifth track (0.32 um), north and south on every
# third (0.192 um)
# Over a slice a west or east port net has only M6 to run on, and the global
# router counts about 4.5 M6 tracks in a 0.57 um grid cell. With the west
# pins on every third track (215 pins in 53.6 um) it read the M6 cells over
# the north-west slice at 56 to 78% and, with no overflow anywhere, sent 78
# of the 215 west nets more than 40 um out of their way, down the die's edge,
# along the channel between the slices and up through the spine (run of
# commit 3067f6d; idx_last 204.6 um of wire for 128.6 um, 333.8 ps of slew at
# its port buffer in sign-off against 320).
# West: positions and indices over the north-west slice, towards the dealer,
# then scan inputs, which feed the slices' chains
set west [port_bits {idx_* pos_* scan_in*}]
set slice_master [[ord::get_db] findMaster cull_slice]
set slice_width [expr {double([$slice_master getWidth]) / $pin_dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $pin_dbu}]
set north_slice_low [expr {$die_height - $slice_height + 1.0}]
place_group $west west M6 [expr {($north_slice_low + $die_height) / 2}] $north_slice_low [expr {$die_height - 1.0}] $m6_straps 5

# East: survivors and scan outputs about the die centre, beside the merge
set east [port_bits {surv_* scan_out*}]
place_group $east east M6 [expr {$die_height / 2}] 1.0 [expr {$die_height - 1.0}] $m6_straps 5

# North, over the spine: ring link, clock and control inputs, AXI4-Lite
set spine_west [expr {$slice_width + 1.0}]
set spine_east [expr {$die_width - $slice_width - 1.0}]
set north [port_bits {ring_* clk ctl_phase rst_n ctl_rst_n scan_en test_mode axi_*}]
place_group $north north M7 [expr {$die_width / 2}] $spine_west $spine_east $m7_straps 3

# South, over the spine: tile updates
set south [port_bits {zup_*}]
place_group $south south M7 [expr {$die_width / 2}] $spine_west $spine_east $m7_straps 3

set placed [expr {[llength $west] + [llength $east] + [llength $north] + [llength $south]}]
set total [llength [port_bits {*}]]
if {$placed != $total} {
    error "top pins: placed $placed of $total ports; a port matches no edge"
}
puts "top pins: west [llength $west], east [llength $east], north [llength $north], south [llength $south]"
