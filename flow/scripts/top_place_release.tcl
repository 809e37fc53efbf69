# Lift the spine fence before legalisation

set spine [$::spine_group getRegion]
foreach inst [$::spine_group getInsts] {
  $::spine_group removeInst $inst
}
odb::dbGroup_destroy $::spine_group
odb::dbRegion_destroy $spine
foreach blockage $::fence_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $::port_buffers {
  $inst setPlacementStatus PLACED
}
utl::info FLW 932 "spine fence and [llength $::fence_blockages] strips lifted, [llength $::port_buffers] port buffers released"
