# ============================================================================
# floorplan_channels.tcl    Channel blockages made soft before legalizing
# ============================================================================

# Global placement honours the partial blockages over the macro channels, but
# detailed_placement takes a partial blockage for a hard one and cannot
# legalize the read registers placed under it. Marked soft, each blockage
# keeps its density figure for global placement and the floorplan check.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}
