# Project checks beside sign-off: make checks, make checks-selftest

CHECKS_BUILD   := build/checks$(GRADE_SUFFIX)
CHECKS_THREADS := 4
CHECK_NAMES    := scan_shift reset_x reset_x_netlist slices vt_share floorplan_figures port_clock \
                  lockstep lockstep_reference
# The grade's pins must be release 2.0's, so that it drops into the same place on the chip.
ifeq ($(GRADE),1100mhz)
CHECK_NAMES    += lef_pins
endif

# The newest database of the flow, the routed one once it exists. CHECKS_ODB on the command
# line picks another.
CHECKS_ODB  ?= $(firstword $(wildcard $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/4_cts.odb) \
                 $(FLOW_BUILD)/3_place_dp.odb)
# The final layout is read with its extracted parasitics, which must exist.
CHECKS_SPEF ?= $(if $(filter %/6_final.odb,$(CHECKS_ODB)),$(dir $(CHECKS_ODB))views/$(DESIGN)_ss.spef)
SYNTH_ODB   ?= $(FLOW_BUILD)/2_1_init.odb
CHAIN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.tsv
USED_SPARES ?=
SLOT_REPORT ?= $(FLOW_BUILD)/reports/slice_slots.tsv
SLICE_REGISTERS ?= $(FLOW_BUILD)/reports/slice_registers.tsv
RTL_REGISTERS ?= $(FLOW_BUILD)/objects/rtl_registers.txt
SLICE_RULES ?= flow/slice_rules.tsv
CHECK_CASES := tests/cases/checks

ODB_CHECK   := openroad -no_splash -exit -python -threads $(CHECKS_THREADS)
STA_CHECK   := openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)
# Cell models are read from the kit at run time. Only the RVT flavour has a Verilog view.
KIT_MODELS   = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
KIT_SEQ_MODEL = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
IVERILOG    := iverilog -g2012

# A simulation passes on its own PASS line and on no FAIL or simulator error.
sim_verdict = grep -qx '$(1) PASS' $(2) && ! grep -q -e '$(1) FAIL' -e 'ERROR' $(2)

.PHONY: checks checks-selftest $(addprefix check-,$(CHECK_NAMES))

checks:
	@mkdir -p $(CHECKS_BUILD)
	@echo "checks on $(CHECKS_ODB)$(if $(CHECKS_SPEF), with $(CHECKS_SPEF))"
	@failed=0; \
	for name in $(CHECK_NAMES); do \
	  log=$(CHECKS_BUILD)/$$name.log; \
	  if $(MAKE) --no-print-directory check-$$name > $$log 2>&1; then \
	    echo "PASS $$name"; \
	  else \
	    reason=$$(grep -m 1 -e '^FAIL  ' -e '^Error' -e 'error:' $$log || tail -n 1 $$log); \
	    echo "FAIL $$name: $$reason (log $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# scan shift through every chain of the netlist
check-scan_shift:
	rm -rf $(CHECKS_BUILD)/scan_shift
	USED_SPARES=$(USED_SPARES) $(ODB_CHECK) checks/scan_shift.py $(CHECKS_ODB) $(CHAIN_REPORT) $(CHECKS_BUILD)/scan_shift
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	$(IVERILOG) -o $(CHECKS_BUILD)/scan_shift/sim.vvp -s scan_shift_tb checks/scan_shift_tb.sv \
	  $(CHECKS_BUILD)/scan_shift/netlist.v $(KIT_MODELS)
	vvp -n $(CHECKS_BUILD)/scan_shift/sim.vvp $$(cat $(CHECKS_BUILD)/scan_shift/plusargs) \
	  | tee $(CHECKS_BUILD)/scan_shift/run.log
	$(call sim_verdict,SCAN SHIFT,$(CHECKS_BUILD)/scan_shift/run.log)

# four-state reset of the RTL, in each release order
check-reset_x:
	rm -rf $(CHECKS_BUILD)/reset_x
	mkdir -p $(CHECKS_BUILD)/reset_x
	@test -n "$(KIT_SEQ_MODEL)" || { echo "no clock gate model in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	$(IVERILOG) -o $(CHECKS_BUILD)/reset_x/sim.vvp -s reset_x_tb checks/reset_x_tb.sv checks/reset_x_sram.sv \
	  $(RTL_FILES) $(KIT_SEQ_MODEL)
	for order in together clk_first pclk_first; do \
	  vvp -n $(CHECKS_BUILD)/reset_x/sim.vvp +$$order | tee $(CHECKS_BUILD)/reset_x/$$order.log; \
	  $(call sim_verdict,RESET X,$(CHECKS_BUILD)/reset_x/$$order.log) || exit 1; \
	done

# four-state reset of the netlist, in each release order
RESET_X_NETLIST := $(CHECKS_BUILD)/reset_x_netlist

# A port width warning fails the check, because the SRAM stand-ins must match the macros pin
# for pin and Icarus pads a mismatch. The orders run side by side, each taking minutes.
check-reset_x_netlist:
	rm -rf $(RESET_X_NETLIST)
	mkdir -p $(RESET_X_NETLIST)
	$(ODB_CHECK) checks/sim_netlist.py $(CHECKS_ODB) $(RESET_X_NETLIST)/netlist.v
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	$(IVERILOG) -o $(RESET_X_NETLIST)/sim.vvp -s reset_x_tb checks/reset_x_tb.sv checks/reset_x_sram.sv \
	  $(RESET_X_NETLIST)/netlist.v $(KIT_MODELS) > $(RESET_X_NETLIST)/compile.log 2>&1 \
	  || { cat $(RESET_X_NETLIST)/compile.log; exit 1; }
	@! grep 'warning: Port' $(RESET_X_NETLIST)/compile.log
	for order in together clk_first pclk_first; do \
	  vvp -n $(RESET_X_NETLIST)/sim.vvp +$$order > $(RESET_X_NETLIST)/$$order.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for order in together clk_first pclk_first; do \
	  echo "$$order:"; \
	  cat $(RESET_X_NETLIST)/$$order.log; \
	  $(call sim_verdict,RESET X,$(RESET_X_NETLIST)/$$order.log) || status=1; \
	done; \
	exit $$status

# Every register of the sliced units is taken from the RTL of this checkout, which the
# flow's rule elaborates again when the RTL or the slice rules have changed.
check-slices: $(SLICE_REGISTERS)
	$(ODB_CHECK) checks/slices.py $(CHECKS_ODB) $(SLOT_REPORT) $(RTL_REGISTERS) $(SLICE_RULES)

check-vt_share:
	$(ODB_CHECK) checks/vt_share.py $(CHECKS_ODB)

check-floorplan_figures:
	$(ODB_CHECK) checks/floorplan_figures.py $(CHECKS_ODB) $(SYNTH_ODB)

# The grade's chip counts the port budgets from the mean clk arrival, which must stay within
# 10 ps of release 2.0's (run 21).
ifeq ($(GRADE),1100mhz)
CLK_MEAN_ENV := CLK_MEAN_REFERENCE="ss 355.7 ff 202.2" CLK_MEAN_TOLERANCE_PS=10
endif
check-port_clock:
	mkdir -p $(CHECKS_BUILD)
	IN_ODB=$(CHECKS_ODB) IN_SPEF=$(CHECKS_SPEF) OUT_REPORT=$(CHECKS_BUILD)/port_clock.txt $(CLK_MEAN_ENV) \
	  $(STA_CHECK) checks/port_clock.tcl

check-lef_pins:
	python3 tools/lef_pins.py views/$(DESIGN).lef $(FLOW_BUILD)/views/$(DESIGN).lef

# Each check must fail on its bad input, for the reason that the input was made for.
expect_failure = if { $(1); } > $(2) 2>&1; then echo "the check passed on its bad input"; exit 1; fi; \
	grep -q -e $(3) $(2) || { echo "the check failed for another reason"; tail -n 5 $(2); exit 1; }

# The hand-off SDC check of flow/views.mk has its bad inputs here too.
SELFTEST_NAMES := $(CHECK_NAMES) scan_shift_spares views_sdc

checks-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest
	@failed=0; \
	for name in $(SELFTEST_NAMES); do \
	  log=$(CHECKS_BUILD)/selftest/$$name.log; \
	  if $(MAKE) --no-print-directory selftest-$$name > $$log 2>&1; then \
	    echo "PASS $$name fails on its bad input"; \
	  else \
	    echo "FAIL $$name: $$(tail -n 1 $$log) (log $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

selftest-scan_shift:
	$(IVERILOG) -o $(CHECKS_BUILD)/selftest/scan_shift.vvp -s scan_shift_tb checks/scan_shift_tb.sv \
	  $(CHECK_CASES)/scan_shift_broken.v $(KIT_SEQ_MODEL)
	@$(call expect_failure,vvp -n $(CHECKS_BUILD)/selftest/scan_shift.vvp $$(cat $(CHECK_CASES)/scan_shift_broken.plusargs) \
	  > $(CHECKS_BUILD)/selftest/scan_shift.run; cat $(CHECKS_BUILD)/selftest/scan_shift.run; \
	  $(call sim_verdict,SCAN SHIFT,$(CHECKS_BUILD)/selftest/scan_shift.run),\
	  $(CHECKS_BUILD)/selftest/scan_shift.out,'^chain 3 .* FAIL$$')
	@test "$$(grep -c 'PASS$$' $(CHECKS_BUILD)/selftest/scan_shift.out)" = 7 || { echo "other chains failed too"; exit 1; }

# A used spare listed on a chain: the first flop of chain 0.
selftest-scan_shift_spares:
	mkdir -p $(CHECKS_BUILD)/selftest
	sed -n 2p $(CHAIN_REPORT) | cut -f 3 > $(CHECKS_BUILD)/selftest/used_spares.tsv
	@$(call expect_failure,USED_SPARES=$(CHECKS_BUILD)/selftest/used_spares.tsv $(ODB_CHECK) checks/scan_shift.py \
	  $(CHECKS_ODB) $(CHAIN_REPORT) $(CHECKS_BUILD)/selftest/scan_shift_spares,\
	  $(CHECKS_BUILD)/selftest/scan_shift_spares.out,'^FAIL  used spare .* is on chain 0$$')

# A reset that is never applied leaves the outputs unknown.
selftest-reset_x:
	$(IVERILOG) -o $(CHECKS_BUILD)/selftest/reset_x.vvp -s reset_x_tb checks/reset_x_tb.sv checks/reset_x_sram.sv \
	  $(RTL_FILES) $(KIT_SEQ_MODEL)
	@$(call expect_failure,vvp -n $(CHECKS_BUILD)/selftest/reset_x.vvp +rst_cycles=0 > $(CHECKS_BUILD)/selftest/reset_x.run; \
	  cat $(CHECKS_BUILD)/selftest/reset_x.run; $(call sim_verdict,RESET X,$(CHECKS_BUILD)/selftest/reset_x.run),\
	  $(CHECKS_BUILD)/selftest/reset_x.out,'sym_count is')

# The same bad input on the netlist, which writes its own copy of the netlist. The kit's flop
# model takes the power-up low of rst_n as an asynchronous reset of the synchronizer, so here
# the internal reset lasts one cycle. That is far below the minimum, and pi_code is left unknown.
selftest-reset_x_netlist:
	mkdir -p $(CHECKS_BUILD)/selftest
	$(ODB_CHECK) checks/sim_netlist.py $(CHECKS_ODB) $(CHECKS_BUILD)/selftest/reset_x_netlist.v
	$(IVERILOG) -o $(CHECKS_BUILD)/selftest/reset_x_netlist.vvp -s reset_x_tb checks/reset_x_tb.sv checks/reset_x_sram.sv \
	  $(CHECKS_BUILD)/selftest/reset_x_netlist.v $(KIT_MODELS)
	@$(call expect_failure,vvp -n $(CHECKS_BUILD)/selftest/reset_x_netlist.vvp +rst_cycles=0 \
	  > $(CHECKS_BUILD)/selftest/reset_x_netlist.run; cat $(CHECKS_BUILD)/selftest/reset_x_netlist.run; \
	  $(call sim_verdict,RESET X,$(CHECKS_BUILD)/selftest/reset_x_netlist.run),\
	  $(CHECKS_BUILD)/selftest/reset_x_netlist.out,'pi_code is [01]*x')

selftest-slices: selftest-slices_short
	@$(call expect_failure,$(ODB_CHECK) checks/slices.py $(CHECK_CASES)/slices_moved.def $(CHECK_CASES)/slices_moved.tsv \
	  $(CHECK_CASES)/slices_moved_rtl.txt $(CHECK_CASES)/slices_rules.tsv,$(CHECKS_BUILD)/selftest/slices.out,'^outside their slot   2$$')

# The RTL declares two index register bits that the slot table leaves without a slot.
selftest-slices_short:
	@$(call expect_failure,$(ODB_CHECK) checks/slices.py $(CHECK_CASES)/slices_short.def $(CHECK_CASES)/slices_short.tsv \
	  $(CHECK_CASES)/slices_short_rtl.txt $(CHECK_CASES)/slices_rules.tsv,$(CHECKS_BUILD)/selftest/slices_short.out,\
	  '^FAIL  u_datapath.u_phase_derotator.index_x: 2 bits without a slot')

# One pin of release 2.0's abstract moved by a track.
selftest-lef_pins:
	mkdir -p $(CHECKS_BUILD)/selftest
	sed -f $(CHECK_CASES)/lef_pin_moved.sed views/$(DESIGN).lef > $(CHECKS_BUILD)/selftest/moved.lef
	@$(call expect_failure,python3 tools/lef_pins.py views/$(DESIGN).lef $(CHECKS_BUILD)/selftest/moved.lef,\
	  $(CHECKS_BUILD)/selftest/lef_pins.out,'^236 and 236 pins. 1 differ$$')

selftest-vt_share:
	@$(call expect_failure,$(ODB_CHECK) checks/vt_share.py $(CHECK_CASES)/vt_share_slvt.def,\
	  $(CHECKS_BUILD)/selftest/vt_share.out,'^FAIL  SLVT share 75.0%')

selftest-floorplan_figures:
	@$(call expect_failure,$(ODB_CHECK) checks/floorplan_figures.py $(CHECK_CASES)/floorplan_bad.def \
	  $(CHECK_CASES)/floorplan_bad.def,$(CHECKS_BUILD)/selftest/floorplan_figures.out,'^7 floorplan targets missed')

# The placed database has no clock tree to measure, and release 2.0's routed layout is 30 ps
# away from a reference 30 ps early.
selftest-port_clock: selftest-port_clock_mean selftest-port_clock_tree

selftest-port_clock_mean:
	@test -f build/flow/6_final.odb || { echo "build/flow/6_final.odb is missing: the 1.0 GHz layout is the bad input"; exit 1; }
	@$(call expect_failure,env IN_ODB=build/flow/6_final.odb IN_SPEF=build/flow/views/$(DESIGN)_ss.spef \
	  OUT_REPORT=$(CHECKS_BUILD)/selftest/port_clock_mean.txt CLK_MEAN_REFERENCE="ss 325.7 ff 202.2" CLK_MEAN_TOLERANCE_PS=10 \
	  $(STA_CHECK) checks/port_clock.tcl,$(CHECKS_BUILD)/selftest/port_clock_mean.out,'moved beyond the tolerance at ss$$')

selftest-port_clock_tree:
	@$(call expect_failure,env IN_ODB=$(FLOW_BUILD)/3_place_dp.odb OUT_REPORT=$(CHECKS_BUILD)/selftest/port_clock.txt \
	  $(STA_CHECK) checks/port_clock.tcl,$(CHECKS_BUILD)/selftest/port_clock.out,'has no clock tree')

# lock-step comparison with release 1.2's RTL, and its bad inputs
include tests/lockstep/lockstep.mk
