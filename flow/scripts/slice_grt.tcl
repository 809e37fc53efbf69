# Clock nets on default rules before global routing

# The tree builder gives each of its 180 trees a non-default rule, and the
# gated trunks of the index FIFO, bundled beside the east pins, then claimed
# about 600 tracks in gcells that hold 10 to 17. Global routing did not
# converge in 90 iterations, so every clock net routes on default rules.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 951 "non-default rules taken off $cleared clock nets"

# The top takes a smaller adjustment than the platform's 0.25
# (GRT_LAYER_ADJUSTMENT): at 0.25 its global route ended with 8 overflows on
# M5 to M7 after 30 rounds once the tree's 5,052 hold buffers were in.
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
  utl::info FLW 952 "layer adjustment $::env(GRT_LAYER_ADJUSTMENT) on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
}

# Port nets over the slices
# On the release run 76 pins of the top were over the slew limit at SS, all
# at the far end of west and east port nets, and each of those nets had left
# the straight M6 track over its slice: the global route took it down the
# strip between the die edge and the slice's obstruction (1.08 um), along
# the 2.1 um channel between two stacked slices on M2 to M4, and round
# through the spine, up to 280 um in all with 60% of it on M2 to M4
# (pos_data[8], 6.2 kOhm and 51 fF in sign-off's extraction, 0.529 ns). The
# same global route of the release run's tree-step database, with M6 and M7
# at no adjustment (GRT_UPPER_ADJUSTMENT) and those strips and channels
# closed to M2 to M5 (TOP_GRT_CLOSE_SLICE_STRIPS), kept all but 12 of the
# port nets to within 20 um of M2 to M4 (119 before), converged with no
# overflow after four extra rounds, and cut the total wirelength by 3.3%.
if {[info exists ::env(GRT_UPPER_ADJUSTMENT)]} {
  lassign $::env(GRT_UPPER_ADJUSTMENT) range value
  set_global_routing_layer_adjustment $range $value
  utl::info FLW 955 "layer adjustment $value on $range"
}
if {[info exists ::env(TOP_GRT_CLOSE_SLICE_STRIPS)] && $::env(TOP_GRT_CLOSE_SLICE_STRIPS)} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set closed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cull_slice"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    # The slice's pins face the spine: keep two gcells' width open on that side
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    if {$x1 <= $centre} {
      set x1 [expr {$x1 - 1.2}]
    } else {
      set x0 [expr {$x0 + 1.2}]
    }
    # Reach past the die edge and half across the channels to the slices
    # stacked above and below, with a gcell's overlap
    set region [list [expr {max($x0 - 1.0, [$die xMin] / double($dbu))}] [expr {max($y0 - 1.7, [$die yMin] / double($dbu))}] \
                     [expr {min($x1 + 1.0, [$die xMax] / double($dbu))}] [expr {min($y1 + 1.7, [$die yMax] / double($dbu))}]]
    if {$x1 <= $centre} {
      lset region 2 $x1
    } else {
      lset region 0 $x0
    }
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    utl::info FLW 956 "[$inst getName]: M2 to M5 closed to global routing over $region"
    incr closed
  }
  if {$closed == 0} {
    utl::error FLW 957 "TOP_GRT_CLOSE_SLICE_STRIPS is set but no slice was found"
  }
}

# A wide rule on the top's port nets across the slices, when set (trial)
source [file join [file dirname [info script]] top_port_ndr.tcl]
