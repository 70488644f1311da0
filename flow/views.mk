# qrx_dsp hand-off views: make views

VIEWS := $(FLOW_BUILD)/views

.PHONY: views
views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib \
       $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).sdc $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).gds \
       $(REPORTS)/timing_6_func.txt $(REPORTS)/timing_6_shift.txt \
       $(REPORTS)/clock_6_tt.txt $(REPORTS)/clock_6_ss.txt $(REPORTS)/clock_6_ff.txt

# hand-off views: parasitics, abstract, one timing model a corner, constraints, netlist, GDS
$(STAMPS)/views: $(FLOW_BUILD)/6_final.odb FORCE
	$(call stamp,$(LIB_SETTINGS) $(notdir $(FF_LIBS)) $(notdir $(RCX_RULES)),$< $(SDC_FUNC) $(CORNERS_TCL) \
	  $(SCRIPTS)/extract.tcl)
$(VIEWS)/$(DESIGN).spef: $(STAMPS)/views
	@mkdir -p $(VIEWS)
	IN_ODB=$(FLOW_BUILD)/6_final.odb OUT_SPEF=$@ OUT_LEF=$(VIEWS)/$(DESIGN).lef CORNERS=ss \
	  $(call run,6_extract) $(OPENROAD) $(SCRIPTS)/extract.tcl
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN).spef
	@test -f $@ || { echo "$@ missing after extraction" >&2; exit 1; }

# routed timing by mode at SS and FF, and the clock at each corner
$(REPORTS)/timing_6_func.txt: $(VIEWS)/$(DESIGN).spef $(SDC_FUNC) $(SCRIPTS)/timing_routed.tcl
	IN_ODB=$(FLOW_BUILD)/6_final.odb IN_SPEF=$< MODE=func MODE_SDC=$(SDC_FUNC) OUT_REPORT=$@ \
	  $(call run,timing_6_func) $(OPENROAD) $(SCRIPTS)/timing_routed.tcl
$(REPORTS)/timing_6_shift.txt: $(VIEWS)/$(DESIGN).spef $(SDC_SHIFT) $(SCRIPTS)/timing_routed.tcl
	IN_ODB=$(FLOW_BUILD)/6_final.odb IN_SPEF=$< MODE=shift MODE_SDC=$(SDC_SHIFT) OUT_REPORT=$@ \
	  $(call run,timing_6_shift) $(OPENROAD) $(SCRIPTS)/timing_routed.tcl
$(REPORTS)/clock_6_%.txt: $(VIEWS)/$(DESIGN).spef $(SCRIPTS)/clock_report.tcl
	IN_ODB=$(FLOW_BUILD)/6_final.odb IN_SPEF=$< OUT_REPORT=$@ CORNERS=$* \
	  $(call run,clock_6_$*) $(OPENROAD) $(SCRIPTS)/clock_report.tcl

# The timing models are written from the SDC without its driving cell, which would
# otherwise be counted into every arc of the clock port.
$(FLOW_BUILD)/objects/$(DESIGN)_model.sdc: $(SDC_FUNC)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef $(FLOW_BUILD)/objects/$(DESIGN)_model.sdc $(SCRIPTS)/views.tcl
	IN_ODB=$(FLOW_BUILD)/6_final.odb IN_SPEF=$< IN_SDC=$(FLOW_BUILD)/objects/$(DESIGN)_model.sdc OUT_LIB=$@ CORNERS=$* \
	  $(call run,6_model_$*) $(OPENROAD) $(SCRIPTS)/views.tcl

$(VIEWS)/$(DESIGN).sdc: $(SDC_FUNC)
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(DESIGN).v: $(FLOW_BUILD)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(DESIGN).gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

