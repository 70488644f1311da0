# qrx_dsp electrical repair and detailed placement
source $::env(FLOW_SCRIPTS)/load.tcl
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ties, slew, capacitance and fanout
# scan_en is released from the functional constant here, or the resizer would leave its
# fanout to every scan flop and clock gate unbuffered.
unset_case_analysis [get_ports scan_en]
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
  repair_tie_fanout -separation 5 [join $tie /]
}
# A buffer at every data port, so that each port sees one known cell and the block's
# logic sees the buffer's drive, whatever the chip puts outside.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# The scan flops, ties and buffers are new instances.
global_connect

# legal placement
# The detailed placer takes a partial blockage as a full one, so the channel blockages,
# which only thin out the global placement, are made soft first.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}
# The legalizer seats each cell on the nearest free site within its window. Where a cell lies
# so deep inside a macro's blockage that the window holds no free site, it fails; the cells
# inside macros and hard blockages are then moved across the obstruction's nearest edge, and the
# legalization runs again within the same window. A second failure stops the stage.
source $::env(FLOW_SCRIPTS)/clear_obstructions.tcl
if {[catch {detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)} message]} {
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "legalization failed ($message): cells inside obstructions moved out: [clear_obstructions [ord::get_db_block]]"
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
}
source $::env(FLOW_SCRIPTS)/mirror.tcl
mirror_cells [ord::get_db_block]
check_placement -verbose

write_db $::env(OUT_ODB)
