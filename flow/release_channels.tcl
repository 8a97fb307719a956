# Channel density caps off before legalization

# The caps only steer global placement. The legalizer's own check refuses the
# taps that stand under them, so they go before detailed placement.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
