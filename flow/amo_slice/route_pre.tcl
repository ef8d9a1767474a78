# the strip under the macro row only guides placement, and DEF readers refuse a soft partial blockage
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
