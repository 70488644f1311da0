# qrx_dsp floorplan: outline, rows and tracks
source $::env(FLOW_SCRIPTS)/load.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(IN_NETLIST)
link_design $::env(DESIGN)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_FUNC)

# cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Outline. The die is fixed at RTL freeze (DIE_SIZE, width and height in um), and the core
# is the die less CORE_MARGIN on every side, cut to whole rows and sites. The cells, macros
# and taps must fit within START_UTILIZATION_MAX of the core, or the stage stops.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(SITE)]
  if {$found ne "NULL"} { set site $found }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
lassign $::env(DIE_SIZE) die_width die_height
set margin $::env(CORE_MARGIN)
set rows [expr {int(floor(($die_height - 2.0 * $margin) / $row_height + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {floor(($die_width - 2.0 * $margin) / $site_width + 1e-6) * $site_width}]
# A tap every TAP_DISTANCE in each row, and one at each end of a row.
set taps [expr {$rows * (ceil($core_width / $::env(TAP_DISTANCE)) + 2)}]
set tap_total [expr {$taps * $tap_area}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]
set core_x [expr {$margin}]
set core_y [expr {$margin}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set report [open $::env(REPORTS_DIR)/floorplan.txt w]
set lines [list \
  [format "std_cells %d" $cells] \
  [format "std_cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "tap_area_estimate_um2 %.1f" $tap_total] \
  [format "die_um %.3f x %.3f" $die_width $die_height] \
  [format "core_um %.3f x %.3f at %.3f %.3f" $core_width $core_height $core_x $core_y] \
  [format "core_rows %d" $rows] \
  [format "utilization_pct %.1f" $start_utilization]]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$start_utilization > $::env(START_UTILIZATION_MAX)} {
  error [format "starting utilization %.1f%% is above START_UTILIZATION_MAX (%s%%)" $start_utilization $::env(START_UTILIZATION_MAX)]
}

write_db $::env(OUT_ODB)
