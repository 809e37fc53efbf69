# Holds a placed cull_unit database and the flow settings to the floorplan and scan targets.
# Usage: CHECK_DATABASE=PLACED.odb CHECK_CONFIG=CONFIG.mk openroad -no_init -exit scripts/check_floorplan.tcl

set database [expr {[info exists env(CHECK_DATABASE)] ? $env(CHECK_DATABASE) : ""}]
set config [expr {[info exists env(CHECK_CONFIG)] ? $env(CHECK_CONFIG) : ""}]
set passed 0
set failed 0

proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Targets
set aspect_range {1.45 1.75}
set slice_channel_max 12.0
set spine_utilization_max 0.70
set halo 1.0
set memory_pin_channel_min 5.0
set chain_count 16
set top_signal_layer M7
set slice_top_layer M5
set supply_only_layers {M8 M9}

if {![file readable $database] || ![file readable $config]} {
    puts "FAIL inputs: cannot read '$database' or '$config'"
    puts "0 passed, 1 failed"
    exit 1
}

# Flow settings, from 'export NAME = value' lines
set settings [dict create]
set channel [open $config]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*:?=\s*([^#]*)} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $channel

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline
set aspect [expr {$die_width / $die_height}]
result [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] outline \
    [format "die %.3f x %.3f um, aspect %.2f" $die_width $die_height $aspect]

# Instances by kind; the index is the last number of the name, sizes like 256x64 aside
set slices [dict create]
set memories {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "cull_slice"} {
        regsub -all {\d+x\d+} [$inst getName] {} name
        regexp {(\d+)\D*$} $name -> index
        dict set slices $index $inst
    } elseif {[$master isBlock]} {
        lappend memories $inst
    } elseif {[$master isCore] || [$master isEndCap]} {
        lappend cells $inst
    }
}
result [expr {[dict size $slices] == 4 && [lsort [dict keys $slices]] eq {0 1 2 3}}] slices \
    "found slices [lsort [dict keys $slices]]"
if {[dict size $slices] != 4} {
    puts "$passed passed, [incr failed] failed"
    exit 1
}

# Slices: corner, orientation and signal edge towards the spine
set spine_west 0
set spine_east $die_width
foreach {index corner orient} {0 north-west R0 1 north-east MY 2 south-west MX 3 south-east R180} {
    set inst [dict get $slices $index]
    set box [$inst getBBox]
    # Within a track of the die's edges, since slices are moved onto M4 tracks
    set near [expr {round(0.1 * $dbu)}]
    set west [expr {abs([$box xMin] - [$die xMin]) < $near}]
    set east [expr {abs([$box xMax] - [$die xMax]) < $near}]
    set north [expr {abs([$box yMax] - [$die yMax]) < $near}]
    set south [expr {abs([$box yMin] - [$die yMin]) < $near}]
    set at_corner [dict get [dict create north-west [expr {$north && $west}] north-east [expr {$north && $east}] \
        south-west [expr {$south && $west}] south-east [expr {$south && $east}]] $corner]
    set facing 0
    set signal_pins 0
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        incr signal_pins
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {($west && $pin_x > $centre) || (!$west && $pin_x < $centre)} {
            incr facing
        }
    }
    result [expr {$at_corner && [$inst getOrient] eq $orient && $signal_pins > 0 && $facing == $signal_pins}] slice$index \
        "[$inst getName] [$inst getOrient] at [format %.3f,%.3f [um [$box xMin]] [um [$box yMin]]], $facing of $signal_pins signal pins face the spine (wanted $corner, $orient)"
    if {$west} {
        set spine_west [expr {max($spine_west, [um [$box xMax]])}]
    } else {
        set spine_east [expr {min($spine_east, [um [$box xMin]])}]
    }
}

foreach {upper lower} {0 2 1 3} {
    set gap [um [expr {[[[dict get $slices $upper] getBBox] yMin] - [[[dict get $slices $lower] getBBox] yMax]}]]
    result [expr {$gap >= 0 && $gap <= $slice_channel_max}] channel$upper$lower [format "slices %d and %d %.3f um apart" $upper $lower $gap]
}

# Memories: legal, unrotated (pins on a side edge), pin edge open to logic
set memory_area 0.0
set overlaps 0
set outside 0
set blocked {}
set rotated {}
set outward {}
foreach inst $memories {
    set box [$inst getBBox]
    set memory_area [expr {$memory_area + [um [$box getDX]] * [um [$box getDY]]}]
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
        incr outside
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend rotated [$inst getName]
    }
    # Side of the pins, from the first signal pin
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set pin_side [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
        break
    }
    set memory_centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {($pin_side eq "west") != ($memory_centre > $die_width / 2)} {
        lappend outward "[$inst getName] ($pin_side)"
    }
    set reach [expr {round($memory_pin_channel_min * $dbu)}]
    if {$pin_side eq "west"} {
        set probe [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set probe [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    foreach other [concat $memories [dict values $slices]] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            incr overlaps
        }
        if {[$other_box xMin] < [lindex $probe 2] && [$other_box xMax] > [lindex $probe 0]
            && [$other_box yMin] < [lindex $probe 3] && [$other_box yMax] > [lindex $probe 1]} {
            lappend blocked "[$inst getName] ($pin_side)"
        }
    }
}
result [expr {[llength $memories] == 12 && $overlaps == 0 && $outside == 0 && [llength $rotated] == 0}] memories \
    "[llength $memories] memories, $overlaps overlaps, $outside outside the die, rotated: [expr {[llength $rotated] ? $rotated : {none}}]"
result [expr {[llength $blocked] == 0}] memory_pins \
    "pin edges with another macro within $memory_pin_channel_min um: [expr {[llength $blocked] ? [lsort -unique $blocked] : {none}}]"
result [expr {[llength $outward] == 0}] memory_facing \
    "pin edges facing away from the spine's centre line, towards a slice: [expr {[llength $outward] ? $outward : {none}}]"

# Keep-out: no cell within the halo of a macro
set intruders {}
set macro_boxes [lmap inst [concat $memories [dict values $slices]] {$inst getBBox}]
set reach [expr {round($halo * $dbu)}]
set cell_area 0.0
# At the floorplan stage the cells are not placed yet, so they count towards the
# spine's utilization by their size and are not judged against the halos
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
foreach inst $cells {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        if {$stage eq "floorplan"} {
            set master [$inst getMaster]
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        } else {
            lappend intruders "[$inst getName] (unplaced)"
        }
        continue
    }
    if {$stage eq "floorplan"} {
        set master [$inst getMaster]
        if {![$master isEndCap] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        continue
    }
    if {![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    foreach macro $macro_boxes {
        if {[$box xMin] < [$macro xMax] + $reach && [$box xMax] > [$macro xMin] - $reach
            && [$box yMin] < [$macro yMax] + $reach && [$box yMax] > [$macro yMin] - $reach} {
            lappend intruders [$inst getName]
            break
        }
    }
}
if {$stage eq "floorplan"} {
    puts "NOTE halos: not judged at the floorplan stage, where tie and tap cells stand where placement will move them"
} else {
result [expr {[llength $intruders] == 0}] halos \
    "[llength $intruders] cells within $halo um of a macro[expr {[llength $intruders] ? ", first [lrange $intruders 0 4]" : ""}]"
}

# Utilization of the spine's free area by standard cells
set spine_area [expr {($spine_east - $spine_west) * $die_height}]
set free_area [expr {$spine_area - $memory_area}]
set utilization [expr {$cell_area / $free_area}]
result [expr {$utilization <= $spine_utilization_max}] utilization \
    [format "spine %.3f um wide, cells %.0f um2 of %.0f um2 free (%.1f%%), memories %.0f um2" \
        [expr {$spine_east - $spine_west}] $cell_area $free_area [expr {100 * $utilization}] $memory_area]

# Pin sides
set sides {
    pos_* west idx_* west scan_in* west
    surv_* east scan_out* east
    ring_* north axi_* north clk north ctl_phase north rst_n north ctl_rst_n north scan_en north test_mode north
    zup_* south
}
set misplaced {}
set unmatched {}
set counts [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        lappend unmatched $name
        continue
    }
    set found ""
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[$shape xMin] == [$die xMin]} {
                set found west
            } elseif {[$shape xMax] == [$die xMax]} {
                set found east
            } elseif {[$shape yMax] == [$die yMax]} {
                set found north
            } elseif {[$shape yMin] == [$die yMin]} {
                set found south
            }
        }
    }
    set layer_ok [expr {$layer ne "" && [layer_number $layer] <= [layer_number $top_signal_layer]}]
    if {$wanted in {west east} && $layer ne "M6"} {
        set layer_ok 0
    }
    if {$found ne $wanted || !$layer_ok} {
        lappend misplaced "$name ($found $layer, wanted $wanted)"
    } else {
        dict incr counts $found
    }
}
result [expr {[llength $misplaced] == 0 && [llength $unmatched] == 0}] pins \
    "[join [lmap {side count} $counts {format "%s %d" $side $count}] {, }]; misplaced [llength $misplaced][expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}], with no edge [llength $unmatched]"

# Pin order against the committed tables
# Offsets must agree within 0.010 um. The tables round to 1 nm, and a pin
# moved to the next M6 or M7 track (0.064 um) no longer faces its
# neighbour's pin, so a move of one track must fail.
set pin_order_tolerance 0.010
set pin_order_file [expr {[info exists env(CHECK_PIN_ORDER)] ? $env(CHECK_PIN_ORDER) \
    : [file join [file dirname [file normalize [info script]]] .. doc pin_order.rst]}]
set table [dict create]
set unparsed {}
set edge ""
if {[file readable $pin_order_file]} {
    set channel [open $pin_order_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(West|East|North|South) edge} $line -> heading]} {
            set edge [string tolower $heading]
        } elseif {[regexp {^(\d+)\s+``(\S+)``\s+(input|output|inout)\s+(M\d+)\s+(\d+\.\d+)$} $line -> order name direction layer offset]} {
            if {$edge eq "" || [dict exists $table $name]} {
                lappend unparsed $line
            } else {
                dict set table $name [list $edge $layer $offset $order]
            }
        } elseif {[regexp {^\d+\s+``} $line]} {
            lappend unparsed $line
        }
    }
    close $channel
}

# The order column must run along each edge
set out_of_order {}
foreach side {west east north south} {
    set rows [lsort -integer -index 3 [lmap {name row} $table {expr {[lindex $row 0] eq $side ? $row : [continue]}}]]
    foreach previous [lrange $rows 0 end-1] next [lrange $rows 1 end] {
        if {[lindex $next 2] <= [lindex $previous 2] || [lindex $next 3] != [lindex $previous 3] + 1} {
            lappend out_of_order "$side order [lindex $next 3]"
        }
    }
}
set unparsed [concat $unparsed $out_of_order]

set moved {}
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $table $name]} {
        lappend missing "$name (not in the table)"
        continue
    }
    lassign [dict get $table $name] wanted_edge wanted_layer wanted_offset
    dict unset table $name
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        lappend moved "$name (unplaced)"
        continue
    }
    set shape [lindex [$bpin getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    if {[$shape xMin] == [$die xMin]} {
        set found west
    } elseif {[$shape xMax] == [$die xMax]} {
        set found east
    } elseif {[$shape yMax] == [$die yMax]} {
        set found north
    } elseif {[$shape yMin] == [$die yMin]} {
        set found south
    } else {
        set found inside
    }
    if {$found in {west east}} {
        set offset [um [expr {([$shape yMin] + [$shape yMax]) / 2.0}]]
    } else {
        set offset [um [expr {([$shape xMin] + [$shape xMax]) / 2.0}]]
    }
    if {$found ne $wanted_edge || $layer ne $wanted_layer || abs($offset - $wanted_offset) > $pin_order_tolerance} {
        lappend moved [format "%s (%s %s %.3f, table %s %s %.3f)" $name $found $layer $offset $wanted_edge $wanted_layer $wanted_offset]
    }
}
foreach name [dict keys $table] {
    lappend missing "$name (not in the database)"
}
result [expr {[file readable $pin_order_file] && [llength $unparsed] == 0 && [llength $moved] == 0 && [llength $missing] == 0}] pin_order \
    "[file tail $pin_order_file][expr {[file readable $pin_order_file] ? "" : " not readable"}]; unparsed lines [llength $unparsed][expr {[llength $unparsed] ? ": [lrange $unparsed 0 2]" : ""}]; moved [llength $moved][expr {[llength $moved] ? ": [lrange $moved 0 4]" : ""}]; unmatched [llength $missing][expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]"

# Routing layers: settings, slice abstract, wires and pins
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
result [expr {$max_layer eq $top_signal_layer}] flow_layers "MAX_ROUTING_LAYER $max_layer, wanted $top_signal_layer"

set slice_master [[lindex [dict values $slices] 0] getMaster]
set slice_layers {}
foreach mterm [$slice_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend slice_layers [[$shape getTechLayer] getName]
        }
    }
}
foreach shape [$slice_master getObstructions] {
    lappend slice_layers [[$shape getTechLayer] getName]
}
set slice_layers [lsort -unique $slice_layers]
set slice_high [lmap layer $slice_layers {expr {[layer_number $layer] > [layer_number $slice_top_layer] ? $layer : [continue]}}]
result [expr {[llength $slice_layers] > 0 && [llength $slice_high] == 0}] slice_layers "slice abstract uses $slice_layers"

set high_signal {}
set routed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    incr routed
    # Layers of the wire's paths and path shapes. This OpenROAD has no wire
    # shape iterator in Tcl.
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set layers {}
    while {[$paths getNextPath $path]} {
        lappend layers [odb::dbWirePath_layer_get $path]
        while {[$paths getNextShape $shape]} {
            lappend layers [odb::dbWirePathShape_layer_get $shape]
        }
    }
    foreach layer [lsort -unique $layers] {
        if {[$layer getRoutingLevel] > [layer_number $top_signal_layer]} {
            lappend high_signal [$net getName]
            break
        }
    }
}
set supply_layers [dict create]
set foreign {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer in $supply_only_layers} {
                if {[$net getSigType] ni {POWER GROUND}} {
                    lappend foreign [$net getName]
                } else {
                    dict lappend supply_layers $layer [$net getName]
                }
            }
        }
    }
}
set supplied [lmap layer $supply_only_layers {expr {[dict exists $supply_layers $layer] && [llength [lsort -unique [dict get $supply_layers $layer]]] == 2 ? $layer : [continue]}}]
result [expr {[llength $high_signal] == 0 && [llength $foreign] == 0 && $supplied eq $supply_only_layers}] layers \
    "routed signal nets $routed, above $top_signal_layer: [llength $high_signal], other nets on $supply_only_layers: [llength [lsort -unique $foreign]], both rails on: $supplied"

# Scan chains: each scan output driven by a scan flop or a slice's chain
set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops == 0} {
    puts "NOTE chains: no scan flop in the database yet, chain count not judged"
} else {
    set stitched 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        set net [$bterm getNet]
        # Back through the port's output buffer, which scan insertion adds,
        # and the buffers that repair puts on a long net (up to four seen on
        # the release run's routed top, so sixteen are allowed)
        for {set hop 0} {$net ne "NULL" && $hop < 16} {incr hop} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} break
            set master [[$driver getInst] getMaster]
            if {[string match SDF* [$master getName]] || [$master getName] eq "cull_slice"} {
                incr stitched
                break
            }
            if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    result [expr {$stitched == $chain_count}] chains "$stitched of $chain_count scan outputs end a chain ($scan_flops scan flops)"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
