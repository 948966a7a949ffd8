# notch blockage
# KLayout streams a DEF placement blockage as a shape on a layer of its own, which would put
# partition geometry into the notch of the GDS. The routed block has no use for it.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
