# qrx_dsp implementation flow: make synth, floorplan, place, flow-ci
include flow/config.mk

FLOW_BUILD := build/flow$(GRADE_SUFFIX)
REPORTS    := $(FLOW_BUILD)/reports
LOGS       := $(FLOW_BUILD)/logs
STAMPS     := $(FLOW_BUILD)/stamps
SCRIPTS    := flow/scripts

# The RTL list is design.json's. RTL_FILES on the command line overrides it.
RTL_FILES ?= $(shell python3 $(SCRIPTS)/design_files.py $(DESIGN_JSON))

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
ODB_PY   := openroad -no_splash -exit -python -threads $(NUM_CORES)

export DESIGN NUM_CORES PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS SS_LIBS FF_LIBS MACRO_LIBS MACROS
export DFF_LIB DONT_USE ABC_DELAY_PS ABC_DRIVER ABC_LOAD_FF TIE_HI TIE_LO SYNTH_PARAMS RTL_FILES
export DIE_SIZE START_UTILIZATION_MAX UTILIZATION_CEILING CORE_MARGIN SITE PIN_LAYER_H PIN_LAYER_V
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_CHANNEL MACRO_HALO CHANNEL_DENSITY TAP_CELL TAP_DISTANCE
export PLACE_DENSITY SLICE_TABLE SLICE_BITS SLICE_ROW_PITCH SLICE_ROW_SPAN DPL_MAX_DISPLACEMENT SCAN_CHAINS SCAN_PCLK_CHAIN
export SPARE_PREFIX SPARE_CELLS SPARE_TIED_HIGH SPARE_GRID SPARE_EDGE_CLEARANCE
export SDC_FUNC SDC_SHIFT ASYNC_INPUTS GRADE CLK_PERIOD_PS
export REPORTS_DIR := $(REPORTS)
export FLOW_SCRIPTS := $(SCRIPTS)

# Each stage has a stamp that lists its inputs' content hashes and settings. The stamp is
# rewritten only when that list changes, so a stage is redone only when the content of
# an input changes, never for a date.
stamp = @mkdir -p $(STAMPS) $(REPORTS) $(LOGS) && sh $(SCRIPTS)/stamp.sh $@ '$(strip $(1))' $(2)
run   = sh $(SCRIPTS)/run.sh $(LOGS)/$(1).log

LIB_SETTINGS   := $(VT_LIST) $(notdir $(SS_LIBS) $(MACRO_LIBS) $(MACRO_LEFS) $(SC_LEFS))
COMMON_TCL     := $(SCRIPTS)/load.tcl

.PHONY: synth floorplan place timing flow-ci flow-clean FORCE
FORCE:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_5_spares.odb
place: $(FLOW_BUILD)/3_place_dp.odb $(REPORTS)/timing_ss_func.txt
	$(call run,check_floorplan_dp) $(ODB_PY) $(SCRIPTS)/check_floorplan.py $(FLOW_BUILD)/3_place_dp.odb
	IN_ODB=$(FLOW_BUILD)/3_place_dp.odb CHECK_GRID=1 $(call run,check_supply_dp) $(OPENROAD) $(SCRIPTS)/check_supply.tcl
timing: $(REPORTS)/timing_ss_func.txt

# synthesis
$(STAMPS)/1_synth: FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none" >&2; exit 1; }
	$(call stamp,$(LIB_SETTINGS) $(PLACE_DONT_USE) $(ABC_DELAY_PS) $(SYNTH_PARAMS) $(ABC_DRIVER) $(ABC_LOAD_FF),\
	  $(RTL_FILES) $(SCRIPTS)/synth.tcl)
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/1_synth
	@mkdir -p $(FLOW_BUILD)/objects
	DONT_USE='$(PLACE_DONT_USE)' OUT_NETLIST=$@ OBJ_DIR=$(FLOW_BUILD)/objects $(call run,1_synth) yosys -c $(SCRIPTS)/synth.tcl
	python3 $(SCRIPTS)/synth_units.py $(REPORTS)/synth_units.json $(DESIGN) > $(REPORTS)/synth_units.tsv

# floorplan: outline, rows and tracks
$(STAMPS)/2_1_init: $(FLOW_BUILD)/1_synth.v FORCE
	$(call stamp,$(LIB_SETTINGS) $(DIE_SIZE) $(START_UTILIZATION_MAX) $(CORE_MARGIN) $(SITE) $(TAP_DISTANCE),\
	  $< $(SDC_FUNC) $(COMMON_TCL) $(SCRIPTS)/floorplan.tcl)
$(FLOW_BUILD)/2_1_init.odb: $(STAMPS)/2_1_init
	DONT_USE='$(PLACE_DONT_USE)' IN_NETLIST=$(FLOW_BUILD)/1_synth.v OUT_ODB=$@ $(call run,2_1_init) $(OPENROAD) $(SCRIPTS)/floorplan.tcl

# floorplan: pins by edge and bit
$(STAMPS)/2_2_pins: $(FLOW_BUILD)/2_1_init.odb FORCE
	$(call stamp,$(SITE) $(MACROS) $(PIN_LAYER_H) $(PIN_LAYER_V) $(SLICE_BITS) $(SLICE_ROW_PITCH) $(SLICE_ROW_SPAN) $(MACRO_CHANNEL) $(MACRO_HALO),\
	  $< $(SCRIPTS)/pins.py $(SCRIPTS)/plan.py)
$(FLOW_BUILD)/2_2_pins.odb: $(STAMPS)/2_2_pins
	DONT_USE='$(PLACE_DONT_USE)' IN_ODB=$(FLOW_BUILD)/2_1_init.odb OUT_ODB=$@ $(call run,2_2_pins) $(ODB_PY) $(SCRIPTS)/pins.py

# floorplan: macros, halos and channels
$(STAMPS)/2_3_macros: $(FLOW_BUILD)/2_2_pins.odb FORCE
	$(call stamp,$(SITE) $(MACROS) $(MACRO_CHANNEL) $(MACRO_HALO) $(CHANNEL_DENSITY),\
	  $< $(SCRIPTS)/macros.py $(SCRIPTS)/plan.py)
$(FLOW_BUILD)/2_3_macros.odb: $(STAMPS)/2_3_macros
	DONT_USE='$(PLACE_DONT_USE)' IN_ODB=$(FLOW_BUILD)/2_2_pins.odb OUT_ODB=$@ $(call run,2_3_macros) $(ODB_PY) $(SCRIPTS)/macros.py

# floorplan: taps and power grid
$(STAMPS)/2_floorplan: $(FLOW_BUILD)/2_3_macros.odb FORCE
	$(call stamp,$(MACROS) $(TAP_CELL) $(TAP_DISTANCE) $(MACRO_HALO),\
	  $< $(COMMON_TCL) $(SCRIPTS)/pdn.tcl)
$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	DONT_USE='$(PLACE_DONT_USE)' IN_ODB=$(FLOW_BUILD)/2_3_macros.odb OUT_ODB=$@ $(call run,2_4_pdn) $(OPENROAD) $(SCRIPTS)/pdn.tcl

# spare cell groups, fixed before placement
$(STAMPS)/2_5_spares: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(SITE) $(MACROS) $(MACRO_CHANNEL) $(MACRO_HALO) $(SLICE_BITS) $(SLICE_ROW_PITCH) $(SLICE_ROW_SPAN) $(START_UTILIZATION_MAX) $(TIE_HI) $(TIE_LO) \
	  $(SPARE_PREFIX) $(SPARE_CELLS) $(SPARE_TIED_HIGH) $(SPARE_GRID) $(SPARE_EDGE_CLEARANCE),\
	  $< $(SCRIPTS)/spares.py $(SCRIPTS)/plan.py)
$(FLOW_BUILD)/2_5_spares.odb: $(STAMPS)/2_5_spares
	DONT_USE='$(PLACE_DONT_USE)' IN_ODB=$(FLOW_BUILD)/2_floorplan.odb OUT_ODB=$@ SPARES_OUT=$(REPORTS)/spares.tsv \
	  $(call run,2_5_spares) $(ODB_PY) $(SCRIPTS)/spares.py

# global placement
$(STAMPS)/3_place_gp: $(FLOW_BUILD)/2_5_spares.odb FORCE
	$(call stamp,$(LIB_SETTINGS) $(PLACE_DENSITY) $(PLACE_DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER),\
	  $< $(SDC_FUNC) $(COMMON_TCL) $(SCRIPTS)/place_gp.tcl)
$(FLOW_BUILD)/3_place_gp.odb: $(STAMPS)/3_place_gp
	DONT_USE='$(PLACE_DONT_USE)' IN_ODB=$(FLOW_BUILD)/2_5_spares.odb OUT_ODB=$@ $(call run,3_1_place_gp) $(OPENROAD) $(SCRIPTS)/place_gp.tcl

# sliced register bits as the RTL declares them, for the slot stage and the slice check
$(STAMPS)/slice_registers: FORCE
	$(call stamp,$(LIB_SETTINGS) $(SYNTH_PARAMS) $(SLICE_BITS),\
	  $(RTL_FILES) $(SLICE_TABLE) $(SLICE_RULES) $(SCRIPTS)/rtl_registers.tcl $(SCRIPTS)/slice_registers.py $(SCRIPTS)/slice_table.py)
$(REPORTS)/slice_registers.tsv: $(STAMPS)/slice_registers
	@mkdir -p $(FLOW_BUILD)/objects
	OUT_LIST=$(FLOW_BUILD)/objects/rtl_registers.txt $(call run,rtl_registers) yosys -c $(SCRIPTS)/rtl_registers.tcl
	python3 $(SCRIPTS)/slice_registers.py $(SLICE_TABLE) $(SLICE_RULES) $(FLOW_BUILD)/objects/rtl_registers.txt $(SLICE_BITS) $@

# bit slices: slots for the sliced registers, then the rest placed around them
$(STAMPS)/3_place_slots: $(FLOW_BUILD)/3_place_gp.odb $(REPORTS)/slice_registers.tsv FORCE
	$(call stamp,$(SITE) $(MACROS) $(MACRO_CHANNEL) $(MACRO_HALO) $(SLICE_BITS) $(SLICE_ROW_PITCH) $(SLICE_ROW_SPAN),$< $(SCRIPTS)/slices.py $(SCRIPTS)/slice_table.py $(SCRIPTS)/plan.py $(SLICE_TABLE) $(REPORTS)/slice_registers.tsv)
$(FLOW_BUILD)/3_place_slots.odb: $(STAMPS)/3_place_slots
	DONT_USE='$(PLACE_DONT_USE)' IN_ODB=$(FLOW_BUILD)/3_place_gp.odb OUT_ODB=$@ SLOTS_OUT=$(REPORTS)/slice_slots.tsv \
	  SLICE_REGISTERS=$(REPORTS)/slice_registers.tsv $(call run,3_2_place_slots) $(ODB_PY) $(SCRIPTS)/slices.py
$(REPORTS)/slice_slots.tsv: $(FLOW_BUILD)/3_place_slots.odb
	@test -f $@ || { echo "$@ missing after the slot stage" >&2; exit 1; }

$(STAMPS)/3_place_slices: $(FLOW_BUILD)/3_place_slots.odb FORCE
	$(call stamp,$(LIB_SETTINGS) $(PLACE_DENSITY) $(PLACE_DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER),$< $(SDC_FUNC) $(COMMON_TCL) $(SCRIPTS)/place_rest.tcl)
$(FLOW_BUILD)/3_place_slices.odb: $(STAMPS)/3_place_slices
	DONT_USE='$(PLACE_DONT_USE)' IN_ODB=$(FLOW_BUILD)/3_place_slots.odb OUT_ODB=$@ $(call run,3_3_place_rest) $(OPENROAD) $(SCRIPTS)/place_rest.tcl

# scan flops and chains
$(STAMPS)/3_place_scan: $(FLOW_BUILD)/3_place_slices.odb FORCE
	$(call stamp,$(SITE) $(MACROS) $(SCAN_CHAINS) $(SCAN_PCLK_CHAIN) $(SPARE_PREFIX),$< $(SCRIPTS)/scan.py)
$(FLOW_BUILD)/3_place_scan.odb: $(STAMPS)/3_place_scan
	DONT_USE='$(PLACE_DONT_USE)' IN_ODB=$(FLOW_BUILD)/3_place_slices.odb OUT_ODB=$@ CHAINS_OUT=$(REPORTS)/scan_chains.tsv $(call run,3_4_scan) $(ODB_PY) $(SCRIPTS)/scan.py

# detailed placement and timing at SS
$(STAMPS)/3_place_dp: $(FLOW_BUILD)/3_place_scan.odb FORCE
	$(call stamp,$(LIB_SETTINGS) $(PLACE_DONT_USE) $(TIE_HI) $(TIE_LO) $(DPL_MAX_DISPLACEMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER),$< $(SDC_FUNC) $(COMMON_TCL) $(SCRIPTS)/place_dp.tcl $(SCRIPTS)/clear_obstructions.tcl $(SCRIPTS)/mirror.tcl)
$(FLOW_BUILD)/3_place_dp.odb: $(STAMPS)/3_place_dp
	DONT_USE='$(PLACE_DONT_USE)' IN_ODB=$(FLOW_BUILD)/3_place_scan.odb OUT_ODB=$@ $(call run,3_5_place_dp) $(OPENROAD) $(SCRIPTS)/place_dp.tcl

$(STAMPS)/timing_ss_func: $(FLOW_BUILD)/3_place_dp.odb FORCE
	$(call stamp,$(LIB_SETTINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER),$< $(SDC_FUNC) $(COMMON_TCL) $(SCRIPTS)/timing.tcl)
$(REPORTS)/timing_ss_func.txt: $(STAMPS)/timing_ss_func
	IN_ODB=$(FLOW_BUILD)/3_place_dp.odb OUT_REPORT=$@ $(call run,timing_ss_func) $(OPENROAD) $(SCRIPTS)/timing.tcl

# CI: through global placement and a legal placement of it, then the constraint, supply and
# floorplan checks
$(STAMPS)/3_place_legal: $(FLOW_BUILD)/3_place_gp.odb FORCE
	$(call stamp,$(LIB_SETTINGS) $(PLACE_DONT_USE) $(DPL_MAX_DISPLACEMENT),$< $(COMMON_TCL) $(SCRIPTS)/place_legal.tcl)
$(FLOW_BUILD)/3_place_legal.odb: $(STAMPS)/3_place_legal
	DONT_USE='$(PLACE_DONT_USE)' IN_ODB=$(FLOW_BUILD)/3_place_gp.odb OUT_ODB=$@ $(call run,3_place_legal) $(OPENROAD) $(SCRIPTS)/place_legal.tcl

flow-ci: $(FLOW_BUILD)/3_place_gp.odb $(FLOW_BUILD)/3_place_legal.odb
	IN_ODB=$< CHECK_SDC=$(SDC_FUNC) $(call run,check_sdc_func) $(OPENROAD) $(SCRIPTS)/check_sdc.tcl
	IN_ODB=$< CHECK_SDC=$(SDC_SHIFT) CHECK_RELEASE=scan_en $(call run,check_sdc_shift) $(OPENROAD) $(SCRIPTS)/check_sdc.tcl
	sh $(SCRIPTS)/unmatched.sh $(LOGS)/check_sdc_func.log $(LOGS)/check_sdc_shift.log
	IN_ODB=$(FLOW_BUILD)/2_floorplan.odb CHECK_GRID=1 $(call run,check_grid) $(OPENROAD) $(SCRIPTS)/check_supply.tcl
	IN_ODB=$< $(call run,check_supply) $(OPENROAD) $(SCRIPTS)/check_supply.tcl
	$(call run,check_floorplan) $(ODB_PY) $(SCRIPTS)/check_floorplan.py $<

flow-clean:
	rm -rf $(FLOW_BUILD)
