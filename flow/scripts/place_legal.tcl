# qrx_dsp legal placement of the global placement, for the checks in CI
source $::env(FLOW_SCRIPTS)/load.tcl

# soft channel blockages
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose

write_db $::env(OUT_ODB)
