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

# A wide rule on the top's port nets across the slices, when set (trial)
source [file join [file dirname [info script]] top_port_ndr.tcl]
