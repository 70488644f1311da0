# qrx_dsp hand-off views: make views, views-check, views-commit

VIEWS        := $(FLOW_BUILD)/views
VIEW_CORNERS := ss ff
VIEW_MODES   := func shift
VIEW_FILES   := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
MODEL_SDC    := $(FLOW_BUILD)/objects/$(DESIGN)_model.sdc

.PHONY: views views-check views-commit selftest-views_sdc
views: $(VIEW_FILES) $(REPORTS)/timing_6_func.txt $(REPORTS)/timing_6_shift.txt \
       $(REPORTS)/clock_6_tt.txt $(REPORTS)/clock_6_ss.txt $(REPORTS)/clock_6_ff.txt

# parasitics of the final layout
# The kit has one set of extraction rules, so the SS and FF files carry the same parasitics,
# as the sign-off command's do.
$(STAMPS)/6_extract: $(FLOW_BUILD)/6_final.odb FORCE
	$(call stamp,$(notdir $(RCX_RULES)),$< $(CORNERS_TCL) $(SCRIPTS)/extract.tcl)
$(VIEWS)/$(DESIGN)_ss.spef: $(STAMPS)/6_extract
	@mkdir -p $(VIEWS)
	IN_ODB=$(FLOW_BUILD)/6_final.odb OUT_SPEF=$@ CORNERS=ss \
	  $(call run,6_extract) $(OPENROAD) $(SCRIPTS)/extract.tcl
$(VIEWS)/$(DESIGN)_ff.spef: $(VIEWS)/$(DESIGN)_ss.spef
	cp $< $@

# abstract
$(VIEWS)/$(DESIGN).lef: $(FLOW_BUILD)/6_final.odb $(SCRIPTS)/abstract.tcl
	@mkdir -p $(VIEWS)
	IN_ODB=$< OUT_LEF=$@ $(call run,6_abstract) $(OPENROAD) $(SCRIPTS)/abstract.tcl

# Timing models, one session a corner. Their SDC leaves out the driving cell, which would
# otherwise be counted into every arc of the clock port.
$(MODEL_SDC): $(SDC_FUNC)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(MODEL_SDC) $(CORNERS_TCL) $(SCRIPTS)/views.tcl
	IN_ODB=$(FLOW_BUILD)/6_final.odb IN_SPEF=$< IN_SDC=$(MODEL_SDC) OUT_LIB=$@ CORNERS=$* \
	  $(call run,6_model_$*) $(OPENROAD) $(SCRIPTS)/views.tcl

# Constraints by mode, read without the sign-off command's helper. The port budgets count from
# the reference registers that the helper picks on the final layout with SS and FF loaded.
$(VIEWS)/$(DESIGN)_%.sdc: $(SDC_DIR)/%.sdc $(VIEWS)/$(DESIGN)_ss.spef $(CORNERS_TCL) $(SCRIPTS)/resolve_sdc.tcl
	IN_ODB=$(FLOW_BUILD)/6_final.odb IN_SPEF=$(VIEWS)/$(DESIGN)_ss.spef MODE_SDC=$< OUT_SDC=$@ \
	  $(call run,6_sdc_$*) $(OPENROAD) $(SCRIPTS)/resolve_sdc.tcl

# netlist and GDS
$(VIEWS)/$(DESIGN).v: $(FLOW_BUILD)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(DESIGN).gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# routed timing by mode at SS and FF, and the clock at each corner
$(REPORTS)/timing_6_%.txt: $(VIEWS)/$(DESIGN)_ss.spef $(SDC_DIR)/%.sdc $(SCRIPTS)/timing_routed.tcl
	IN_ODB=$(FLOW_BUILD)/6_final.odb IN_SPEF=$< MODE=$* MODE_SDC=$(SDC_DIR)/$*.sdc OUT_REPORT=$@ \
	  $(call run,timing_6_$*) $(OPENROAD) $(SCRIPTS)/timing_routed.tcl
$(REPORTS)/clock_6_%.txt: $(VIEWS)/$(DESIGN)_ss.spef $(SCRIPTS)/clock_report.tcl
	IN_ODB=$(FLOW_BUILD)/6_final.odb IN_SPEF=$< OUT_REPORT=$@ CORNERS=$* \
	  $(call run,clock_6_$*) $(OPENROAD) $(SCRIPTS)/clock_report.tcl

# The views as the chip reads them: the abstract against the layout, the port budgets timed
# through both Liberty models and through the netlist with its parasitics, and each mode's SDC
# against the project's constraints on the netlist at SS and FF.
VIEW_BUDGETS := $(REPORTS)/views_budgets.txt
VIEW_SDC     := $(REPORTS)/views_sdc.txt
views-check: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(MODEL_SDC) $(SDC_FUNC) $(SDC_SHIFT) \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
	status=0; \
	$(call run,views_lef) $(ODB_PY) $(SCRIPTS)/views_lef.py $(FLOW_BUILD)/6_final.odb $(VIEWS)/$(DESIGN).lef || status=1; \
	rm -f $(VIEW_BUDGETS); \
	for corner in $(VIEW_CORNERS); do \
	  for view in netlist bare model; do \
	    tool="$(OPENROAD)"; test $$view = model && tool="sta -no_splash -exit"; \
	    CORNER=$$corner VIEW=$$view VIEWS_DIR=$(VIEWS) MODEL_SDC=$(MODEL_SDC) OUT_REPORT=$(VIEW_BUDGETS) \
	      $(call run,views_$${view}_$${corner}) $$tool $(SCRIPTS)/views_budgets.tcl || status=1; \
	  done; \
	done; \
	rm -f $(VIEW_SDC); \
	for mode in $(VIEW_MODES); do \
	  for from in constraints views; do \
	    sdc=$(SDC_DIR)/$$mode.sdc; test $$from = views && sdc=$(VIEWS)/$(DESIGN)_$$mode.sdc; \
	    CORNERS="$(VIEW_CORNERS)" MODE=$$mode SDC_FROM=$$from MODE_SDC=$$sdc VIEWS_DIR=$(VIEWS) OUT_REPORT=$(VIEW_SDC) \
	      $(call run,views_sdc_$${mode}_$${from}) $(OPENROAD) $(SCRIPTS)/views_sdc.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# The hand-off SDC check must fail on the func SDC with the ADC inputs' setup delay 1 ps longer,
# at the ADC ports only, and on the project's own func SDC, which sources the helper. It reads
# the views that make views has built.
SELFTEST_SDC = $(CHECKS_BUILD)/selftest/views_sdc
selftest-views_sdc:
	@for file in $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef); do \
	  test -f $$file || { echo "$$file is missing: make views builds it"; exit 1; }; \
	done
	rm -rf $(SELFTEST_SDC)
	mkdir -p $(SELFTEST_SDC)
	sed -f $(CHECK_CASES)/views_sdc_adc_delay.sed $(VIEWS)/$(DESIGN)_func.sdc > $(SELFTEST_SDC)/$(DESIGN)_func.sdc
	@! cmp -s $(VIEWS)/$(DESIGN)_func.sdc $(SELFTEST_SDC)/$(DESIGN)_func.sdc || { echo "the bad input equals the hand-off SDC"; exit 1; }
	CORNERS="$(VIEW_CORNERS)" MODE=func SDC_FROM=constraints MODE_SDC=$(SDC_FUNC) VIEWS_DIR=$(VIEWS) \
	  OUT_REPORT=$(SELFTEST_SDC)/report.txt $(OPENROAD) $(SCRIPTS)/views_sdc.tcl > $(SELFTEST_SDC)/constraints.out 2>&1
	@$(call expect_failure,CORNERS="$(VIEW_CORNERS)" MODE=func SDC_FROM=views MODE_SDC=$(SELFTEST_SDC)/$(DESIGN)_func.sdc \
	  VIEWS_DIR=$(VIEWS) OUT_REPORT=$(SELFTEST_SDC)/report.txt $(OPENROAD) $(SCRIPTS)/views_sdc.tcl,\
	  $(SELFTEST_SDC)/delay.out,'^func views FAIL .*adc_.* setup: ')
	@! grep ' FAIL ' $(SELFTEST_SDC)/delay.out | grep -v 'adc_.* setup: ' || { echo "other figures failed too"; exit 1; }
	@$(call expect_failure,CORNERS="$(VIEW_CORNERS)" MODE=func SDC_FROM=views MODE_SDC=$(SDC_FUNC) \
	  VIEWS_DIR=$(VIEWS) OUT_REPORT=$(SELFTEST_SDC)/report.txt $(OPENROAD) $(SCRIPTS)/views_sdc.tcl,\
	  $(SELFTEST_SDC)/helper.out,'^func views FAIL .* has a source command')

# Copies of the abstract and the timing models for the repository, from the layout that
# FLOW_BUILD holds. views/README.rst names that layout.
views-commit: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# worst paths across clock gates and at the SRAMs, at SS (setup) and FF (hold)
PATH_LIMIT ?= 20
$(REPORTS)/gate_paths.txt: $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef $(SDC_FUNC) tools/gate_paths.tcl $(SCRIPTS)/balance_gates.tcl
	IN_ODB=$(FLOW_BUILD)/6_final.odb IN_SPEF=$< MODE_SDC=$(SDC_FUNC) OUT_REPORT=$@ PATH_LIMIT=$(PATH_LIMIT) \
	  $(call run,gate_paths) $(OPENROAD) tools/gate_paths.tcl
.PHONY: gate-paths
gate-paths: $(REPORTS)/gate_paths.txt
