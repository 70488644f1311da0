# ECO final database, netlist and DEF: no cell is placed, the release's fill stays
source $::env(FLOW_SCRIPTS)/corners.tcl
check_placement -verbose
global_connect

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)

set physical {}
foreach master [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
  lappend physical $master
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
