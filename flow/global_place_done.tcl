# The partial blockages over the north band and the channel mouths shape global placement
# only. The legalizer takes them for hard ones and would empty those areas, so they are
# removed once the cells are spread.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# The registers at the latency store's pins were fixed for global placement only, so that
# the legalizer and the repairs may move them like any other cell.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
