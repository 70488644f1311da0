# qrx_dsp global route and repair at SS and FF
source $::env(FLOW_SCRIPTS)/corners.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set report $::env(REPORTS_DIR)/timing_5_1_grt.txt
file delete $report

# Tracks held back on each layer, read from the congestion report
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners grt $report

# repair against global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
global_route -start_incremental

# SRAM input pins with a hold margin of their own
# Detailed routing takes up to 20 ps of FF hold from the gated pilot history SRAMs' write data
# pins against this estimate, so where SRAM_HOLD_MARGIN_PS is set, each SRAM input pin below it
# gets a buffer a round. The global router is already following edits, so that it routes them.
set sram_padded 0
for {set round 0} {$::env(SRAM_HOLD_MARGIN_PS) > 0 && $round < 6} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $::env(SRAM_HOLD_MARGIN_PS)] {
    set pin [$path_end pin]
    if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} break
  foreach pin $pins {
    insert_buffer -buffer_cell $::env(HOLD_PAD_BUFFER) -load_pins [list $pin] \
      -buffer_name sram_hold_$sram_padded -net_name sram_hold_net_$sram_padded
    incr sram_padded
  }
  estimate_parasitics -placement
}
puts "SRAM input pins padded with $sram_padded buffers"

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corners grt_repaired $report
report_design_area

write_db $::env(OUT_ODB)
