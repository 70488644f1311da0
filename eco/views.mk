# An ECO's hand-off views, built by the release's view rules from the ECO's final layout.
# make -f eco/views.mk FLOW_BUILD=build/eco/flow views views-check
include flow/flow.mk

# back-end settings that the view scripts read, as the release sets them (flow/backend.mk)
MIN_CLOCK_LAYER  := M4
CLOCK_WIRE_LAYER := M5
TT_LIBS          := $(call corner_libs,TT)
CLOCK_SLEW_LIMIT_PS := 60
RCX_RULES        := $(PLATFORM_DIR)/rcx_patterns.rules
CORNERS_TCL      := $(SCRIPTS)/corners.tcl
export MIN_CLOCK_LAYER CLOCK_WIRE_LAYER TT_LIBS CLOCK_SLEW_LIMIT_PS RCX_RULES

include flow/views.mk
