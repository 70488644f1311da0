# qrx_dsp parasitics of a routed layout
source $::env(FLOW_SCRIPTS)/corners.tcl

# The database is not written here: extraction drops the router's patches.
extract_routed $::env(OUT_SPEF)
