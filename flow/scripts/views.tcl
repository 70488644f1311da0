# qrx_dsp timing model at one corner
# Each corner is written in a session of its own: with several loaded, the fast model
# takes the slow corner's clock-to-output times.
source $::env(FLOW_SCRIPTS)/corners.tcl
if {[llength $::corners] != 1} {
  error "a timing model is written with one corner loaded, not $::corners"
}
set corner [lindex $::corners 0]

read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(IN_SDC)
set_propagated_clock [all_clocks]
# The SDC's arrivals keep each net's reduced model, so the parasitics are read once more.
read_spef $::env(IN_SPEF)
report_parasitic_annotation

write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(OUT_LIB)
