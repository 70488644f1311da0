# qrx_dsp build

.PHONY: all
all: place

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include checks/checks.mk
include eco/eco.mk

# landing checks (the README's test command runs this through .ci/run)
.PHONY: ci
ci:
	sh tools/ci.sh

# power of the last sign-off run by kind and unit (runs/r13_power.rst)
POWER_RUN ?= build/signoff/qrx_dsp
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p build/power
	cd $(POWER_RUN)/power && OUT=$(CURDIR)/build/power/clock_pins.tsv \
	  openroad -no_splash -no_init -threads 1 -exit $(CURDIR)/tools/power_clock_pins.tcl > $(CURDIR)/build/power/clock_pins.log 2>&1
	openroad -no_splash -exit -python tools/power_breakdown.py $(POWER_RUN) build/power/clock_pins.tsv > build/power/breakdown.md
	cat build/power/breakdown.md

# whole sign-off: every stage to GDS and the views, then the sign-off command and the project's
# checks, then the power breakdown and the paths across clock gates
# SIGNOFF_FLAGS = --record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: final views
	status=0; \
	$(MAKE) stage-hashes || status=1; \
	$(MAKE) views-check || status=1; \
	signoff run signoff/qrx_dsp.toml -D flow=$(FLOW_BUILD) -D odb=$(FLOW_BUILD)/6_final.odb -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/qrx_dsp || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) power-breakdown || status=1; \
	$(MAKE) gate-paths || status=1; \
	exit $$status
