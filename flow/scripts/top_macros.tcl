# Slice, hierarchical-Z bank and order queue placement of the top

# Sourced inside a procedure by the flow; the helper procedures below share these
global block dbu die
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc instances_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        regsub -all {\d+x\d+} [$inst getName] {} name
        if {![regexp {(\d+)\D*$} $name -> index]} {
            error "no index in instance name [$inst getName]"
        }
        lappend found [list $index $inst]
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Place by the lower-left corner of the placed outline, then move the instance
# so that its first signal pin on M4 sits on an M4 track. Mirrored copies of
# one abstract otherwise land off track.
proc place_on_track {inst x y orient} {
    global die
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [um $x] - [$box xMin]}] [expr {2 * [um $y] - [$box yMin]}]

    set track_offset [um 0.012]
    set track_pitch [um 0.048]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set error [expr {($pin_y - $track_offset) % $track_pitch}]
        if {$error > $track_pitch / 2} {
            set error [expr {$error - $track_pitch}]
        }
        lassign [$inst getLocation] location_x location_y
        set location_y [expr {$location_y - $error}]
        $inst setLocation $location_x $location_y
        if {[[$inst getBBox] yMax] > [$die yMax]} {
            $inst setLocation $location_x [expr {$location_y - $track_pitch}]
        } elseif {[[$inst getBBox] yMin] < [$die yMin]} {
            $inst setLocation $location_x [expr {$location_y + $track_pitch}]
        }
        break
    }
    $inst setPlacementStatus FIRM
}

# Slices in the four corners, each facing the spine with its signal edge
set slices [instances_of cull_slice]
if {[llength $slices] != 4} {
    error "expected 4 cull_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set spine_west $slice_width
set spine_east [expr {$die_width - $slice_width}]
set north_y [expr {$die_height - $slice_height}]

foreach inst $slices x [list 0 $spine_east 0 $spine_east] y [list $north_y $north_y 0 0] \
    orient {R0 MY MX R180} {
    place_on_track $inst $x $y $orient
}

# Hierarchical-Z banks in two columns of four that face each other across the
# crossbar, and the order queues in a column east of them, facing the merge.
# Every macro pin edge thus opens onto top logic, never onto a slice's pin
# edge, and the strips along the slices hold only the slice interfaces.
set banks [instances_of fakeram_256x64]
set queues [instances_of fakeregfile_128x64]
if {[llength $banks] != 8 || [llength $queues] != 4} {
    error "expected 8 banks and 4 order queues, found [llength $banks] and [llength $queues]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set queue_master [[lindex $queues 0] getMaster]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]

set stack_gap 1.08
set west_strip 12.0
set crossbar_channel 12.0
set merge_channel 9.0
set column_west [expr {$spine_west + $west_strip}]
set column_east [expr {$column_west + $bank_width + $crossbar_channel}]
set column_queue [expr {$column_east + $bank_width + $merge_channel}]

set bank_stack [expr {4 * $bank_height + 3 * $stack_gap}]
set bank_top [expr {($die_height + $bank_stack) / 2 - $bank_height}]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set row [expr {$index / 2}]
    set y [expr {$bank_top - $row * ($bank_height + $stack_gap)}]
    if {$index % 2 == 0} {
        place_on_track $inst $column_west $y MY
    } else {
        place_on_track $inst $column_east $y R0
    }
}

# Slice 0's queue at the north
set queue_stack [expr {4 * $queue_height + 3 * $stack_gap}]
set queue_top [expr {($die_height + $queue_stack) / 2 - $queue_height}]
foreach inst $queues index {0 1 2 3} {
    place_on_track $inst $column_queue [expr {$queue_top - $index * ($queue_height + $stack_gap)}] R0
}

# No row at the die's south edge. Its ground rail would lie half outside the
# die, where the grid can drop no via onto it, and its cells would float.
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [$die yMin]} {
        odb::dbRow_destroy $row
    }
}

# No cells in the channels between north and south slices
foreach x [list 0 $spine_east] {
    set blockage [odb::dbBlockage_create $block [um $x] [um $slice_height] \
        [um [expr {$x + $slice_width}]] [um $north_y]]
}

puts [format "top floorplan: spine %.3f um between x %.3f and %.3f, slice channel %.3f um" \
    [expr {$spine_east - $spine_west}] $spine_west $spine_east [expr {$north_y - $slice_height}]]
