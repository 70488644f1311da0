# Metal-only ECO on the routed database of this build: make eco ECO=NAME

# An ECO called NAME brings its RTL, model and test changes as eco/NAME_*.patch (applied in name
# order), its logic as module NAME_patch in eco/NAME_patch.v, the OpenDB script that wires that
# logic from spare cells as eco/NAME_wire.py, and its sign-off as signoff/qrx_dsp_NAME.toml.
ECO         ?=
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_PATCHES  = $(sort $(wildcard eco/$(ECO)_*.patch))
ECO_LOGIC    = eco/$(ECO)_patch.v
ECO_WIRE     = eco/$(ECO)_wire.py
ECO_INPUTS   = $(shell git ls-files rtl model tb tests design.json 2>/dev/null || find rtl model tb tests design.json -type f)
eco_run      = sh $(SCRIPTS)/run.sh $(ECO_LOGS)/$(1).log
eco_named    = @test -n "$(ECO)" || { echo "no ECO named (ECO=NAME)" >&2; exit 1; }

.PHONY: eco-source eco-synth eco eco-views eco-views-commit

# patched copy of the RTL, model, bench and cases
eco-source: $(ECO_SRC)/design.json
$(ECO_STAMPS)/source: FORCE
	$(eco_named)
	@test -n "$(ECO_PATCHES)" || { echo "no eco/$(ECO)_*.patch" >&2; exit 1; }
	@mkdir -p $(ECO_STAMPS)
	@sh $(SCRIPTS)/stamp.sh $@ '$(ECO)' $(ECO_PATCHES) eco/source.sh $(ECO_INPUTS)
$(ECO_SRC)/design.json: $(ECO_STAMPS)/source
	sh eco/source.sh $(ECO_SRC) $(ECO_PATCHES)

# synthesis of the patched RTL, with the release's script and settings
ECO_RTL = $(shell python3 $(SCRIPTS)/design_files.py $(ECO_SRC)/design.json)
eco-synth: $(ECO_BUILD)/1_synth.v
$(ECO_STAMPS)/1_synth: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(ECO_STAMPS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_BUILD)/objects
	@sh $(SCRIPTS)/stamp.sh $@ '$(strip $(LIB_SETTINGS) $(DONT_USE) $(ABC_DELAY_PS) $(SYNTH_PARAMS) $(ABC_DRIVER) $(ABC_LOAD_FF))' \
	  $(ECO_RTL) $(SCRIPTS)/synth.tcl
$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/1_synth
	OUT_NETLIST=$@ OBJ_DIR=$(ECO_BUILD)/objects REPORTS_DIR=$(ECO_REPORTS) RTL_FILES="$(ECO_RTL)" \
	  $(call eco_run,1_synth) yosys -c $(SCRIPTS)/synth.tcl

# registers whose next state the patched RTL changes, proved on the two synthesized netlists
$(ECO_BUILD)/changed_registers.tsv: $(FLOW_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v eco/changed_registers.py
	$(call eco_run,changed_registers) python3 eco/changed_registers.py $(FLOW_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $@

# the ECO's logic, mapped onto the gate kinds of the spare groups
$(ECO_STAMPS)/patch: FORCE
	$(eco_named)
	@mkdir -p $(ECO_STAMPS)
	@sh $(SCRIPTS)/stamp.sh $@ '$(ECO)' $(ECO_LOGIC)
$(ECO_BUILD)/patch.json: $(ECO_STAMPS)/patch
	@mkdir -p $(ECO_LOGS)
	$(call eco_run,patch) yosys -p "read_verilog -sv $(ECO_LOGIC); synth -top $(ECO)_patch -flatten -noabc; \
	  abc -g NAND,NOR,AOI3; opt_clean; stat; write_json $@"

# ECO on the final database: spares wired, hold met with spare buffers, changed nets routed with
# every other net held, then the final files
ECO_FLOW    := $(ECO_BUILD)/flow
ECO_OBJECTS := $(ECO_FLOW)/objects
ECO_HOLD_MARGIN_PS := 10
eco: $(ECO_FLOW)/6_final.gds

$(ECO_STAMPS)/6_1_wire: $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/patch.json $(ECO_BUILD)/changed_registers.tsv FORCE
	$(eco_named)
	@mkdir -p $(ECO_STAMPS) $(ECO_OBJECTS) $(ECO_FLOW)/reports
	@sh $(SCRIPTS)/stamp.sh $@ '$(SPARE_PREFIX)' $(filter-out FORCE,$^) $(ECO_WIRE)
$(ECO_FLOW)/6_1_wire.odb: $(ECO_STAMPS)/6_1_wire
	IN_ODB=$(FLOW_BUILD)/6_final.odb PATCH_JSON=$(ECO_BUILD)/patch.json OUT_ODB=$@ \
	  CHANGED_REGISTERS=$(ECO_BUILD)/changed_registers.tsv \
	  OUT_SPARES=$(ECO_OBJECTS)/wire_spares.tsv OUT_NETS=$(ECO_OBJECTS)/wire_nets.txt \
	  OUT_ENDPOINTS=$(ECO_OBJECTS)/endpoints.txt $(call eco_run,6_1_wire) $(ODB_PY) $(ECO_WIRE)

$(ECO_STAMPS)/6_2_timing: $(ECO_FLOW)/6_1_wire.odb FORCE
	@sh $(SCRIPTS)/stamp.sh $@ '$(ECO) $(ECO_HOLD_MARGIN_PS)' $< $(SDC_FUNC) $(CORNERS_TCL) eco/hold.tcl
$(ECO_FLOW)/6_2_timing.odb: $(ECO_STAMPS)/6_2_timing
	cp $(ECO_OBJECTS)/wire_spares.tsv $(ECO_FLOW)/spares_used.tsv
	cp $(ECO_OBJECTS)/wire_nets.txt $(ECO_OBJECTS)/eco_nets.txt
	IN_ODB=$(ECO_FLOW)/6_1_wire.odb OUT_ODB=$@ ECO_NAME=$(ECO) ECO_SPARES=$(ECO_FLOW)/spares_used.tsv \
	  ECO_NETS=$(ECO_OBJECTS)/eco_nets.txt ECO_ENDPOINTS=$(ECO_OBJECTS)/endpoints.txt \
	  ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) $(call eco_run,6_2_timing) $(OPENROAD) eco/hold.tcl

# The changed nets are routed around the wires of all other nets, which keep them (eco/route.py),
# and the release's round check reads each routed net's area afresh. At most three rounds.
ECO_ROUTE_LAST_PASS := 1
$(ECO_STAMPS)/6_3_route: $(ECO_FLOW)/6_2_timing.odb FORCE
	@sh $(SCRIPTS)/stamp.sh $@ '$(GRT_ADJUSTMENTS) $(DRT_THREADS) $(ECO_ROUTE_LAST_PASS)' $< $(ECO_OBJECTS)/eco_nets.txt \
	  eco/route.py $(SCRIPTS)/eco_check.tcl
$(ECO_FLOW)/6_3_route.odb: $(ECO_STAMPS)/6_3_route
	@in=$(ECO_FLOW)/6_2_timing.odb; nets=$(ECO_OBJECTS)/eco_nets.txt; \
	for round in 1 2 3; do \
	  echo "ECO routing, round $$round"; \
	  out=$(ECO_OBJECTS)/6_3_round$$round.odb; \
	  IN_ODB=$$in ECO_NETS=$$nets OUT_ODB=$$out ROUTED_NETS=$(ECO_OBJECTS)/6_3_round$$round.routed \
	    REPORTS_DIR=$(ECO_FLOW)/reports NUM_CORES=$(DRT_THREADS) ECO_ROUTE_LAST_PASS=$(ECO_ROUTE_LAST_PASS) \
	    $(call eco_run,6_3_route_$$round) $(ODB_PY) eco/route.py || exit 1; \
	  cp $(ECO_FLOW)/reports/route_eco.txt $(ECO_FLOW)/reports/route_eco_round$$round.txt; \
	  IN_ODB=$$out ROUTED_NETS=$(ECO_OBJECTS)/6_3_round$$round.routed REPORTS_DIR=$(ECO_FLOW)/reports \
	    OUT_NETS=$(ECO_OBJECTS)/6_3_round$$round.again \
	    $(call eco_run,6_3_check_$$round) $(OPENROAD) $(SCRIPTS)/eco_check.tcl || exit 1; \
	  if [ ! -s $(ECO_OBJECTS)/6_3_round$$round.again ]; then cp $$out $@; exit 0; fi; \
	  in=$$out; nets=$(ECO_OBJECTS)/6_3_round$$round.again; \
	done; \
	echo "the ECO routing still has violations after three rounds" >&2; exit 1

# final database, DEF and netlist: the release's fill stays as it is
$(ECO_STAMPS)/6_final: $(ECO_FLOW)/6_3_route.odb FORCE
	@sh $(SCRIPTS)/stamp.sh $@ '$(FILL_CELLS) $(TAP_CELL)' $< eco/finish.tcl
$(ECO_FLOW)/6_final.odb: $(ECO_STAMPS)/6_final
	IN_ODB=$(ECO_FLOW)/6_3_route.odb OUT_ODB=$@ OUT_NETLIST=$(ECO_FLOW)/6_final.v OUT_DEF=$(ECO_FLOW)/6_final.def \
	  $(call eco_run,6_final) $(OPENROAD) eco/finish.tcl
$(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.def: $(ECO_FLOW)/6_final.odb
	@test -f $@ || { echo "$@ missing after the ECO's final stage" >&2; exit 1; }

$(ECO_STAMPS)/6_gds: $(ECO_FLOW)/6_final.def FORCE
	@sh $(SCRIPTS)/stamp.sh $@ '$(GDS_ALLOW_EMPTY) $(notdir $(GDS_FILES))' $< $(KLAYOUT_TECH) $(SCRIPTS)/gds.py
$(ECO_FLOW)/6_final.gds: $(ECO_STAMPS)/6_gds
	$(call eco_run,6_gds) klayout -b -zz -r $(SCRIPTS)/gds.py \
	  -rd tech_file=$(KLAYOUT_TECH) -rd in_def=$(ECO_FLOW)/6_final.def -rd out_gds=$@ \
	  -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd design=$(DESIGN)

# the ECO's views, by the release's rules
eco-views: $(ECO_FLOW)/6_final.gds
	$(MAKE) -f eco/views.mk FLOW_BUILD=$(ECO_FLOW) NUM_CORES=$(NUM_CORES) views views-check
eco-views-commit:
	$(eco_named)
	@mkdir -p views/$(ECO)
	cp $(ECO_FLOW)/views/$(DESIGN).lef $(ECO_FLOW)/views/$(DESIGN)_ss.lib $(ECO_FLOW)/views/$(DESIGN)_ff.lib views/$(ECO)/

# the project's checks on the ECO layout: the floorplan and spare rules with the list of used
# spares, the checks of make checks on the patched RTL and the ECO's netlist, and the mask
# layers that differ from the release's GDS
ECO_CHECKS := $(ECO_BUILD)/checks
.PHONY: eco-checks eco-masks eco-signoff
eco-checks: $(ECO_FLOW)/6_final.odb
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	if USED_SPARES=$(ECO_FLOW)/spares_used.tsv $(ODB_PY) $(SCRIPTS)/check_floorplan.py $< > $(ECO_CHECKS)/floorplan.log 2>&1; \
	then echo "PASS floorplan"; else echo "FAIL floorplan: $$(grep -m 1 '^FAIL' $(ECO_CHECKS)/floorplan.log) (log $(ECO_CHECKS)/floorplan.log)"; status=1; fi; \
	$(MAKE) --no-print-directory checks CHECKS_ODB=$< CHECKS_BUILD=$(ECO_CHECKS) RTL_FILES="$(ECO_RTL)" \
	  USED_SPARES=$(ECO_FLOW)/spares_used.tsv || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	exit $$status

eco-masks: $(ECO_REPORTS)/mask_layers.tsv
$(ECO_REPORTS)/mask_layers.tsv: $(FLOW_BUILD)/6_final.gds $(ECO_FLOW)/6_final.gds eco/mask_layers.py
	@mkdir -p $(ECO_REPORTS)
	$(call eco_run,mask_layers) klayout -b -zz -r eco/mask_layers.py -rd release=$(FLOW_BUILD)/6_final.gds \
	  -rd revision=$(ECO_FLOW)/6_final.gds -rd design=$(DESIGN) -rd layer_props=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$@
	cat $@

# the ECO's sign-off, after the release's own make signoff
eco-signoff: $(ECO_FLOW)/6_final.gds
	status=0; \
	$(MAKE) eco-views || status=1; \
	signoff run signoff/qrx_dsp_$(ECO).toml -D flow=$(FLOW_BUILD) -D eco=$(ECO_BUILD) -j $(NUM_CORES) $(SIGNOFF_FLAGS) \
	  --out build/signoff/qrx_dsp_$(ECO) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status
