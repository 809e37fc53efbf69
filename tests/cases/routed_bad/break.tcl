# The routed top with three faults that the floorplan check must find
read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# An east pin moved north by one M6 track (0.064 um). It keeps its edge and
# layer, so the pin side check still passes.
set bterm [$block findBTerm {surv_data[40]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set step [expr {round(0.064 * [$tech getDbUnitsPerMicron])}]
set corners [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus PLACED

# A signal wire on M8, which carries only the supply
set net [$bterm getNet]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 300000 100000
$encoder addPoint 305000 100000
$encoder end

# Chain 3 cut at its output buffer
foreach iterm [[[$block findBTerm {scan_out[3]}] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        [[$iterm getInst] findITerm A] disconnect
    }
}

write_db $::env(BAD_DATABASE)
