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
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)
POWER_OUT := build/power$(GRADE_SUFFIX)
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_OUT)
	cd $(POWER_RUN)/power && OUT=$(CURDIR)/$(POWER_OUT)/clock_pins.tsv \
	  openroad -no_splash -no_init -threads 1 -exit $(CURDIR)/tools/power_clock_pins.tcl > $(CURDIR)/$(POWER_OUT)/clock_pins.log 2>&1
	openroad -no_splash -exit -python tools/power_breakdown.py $(POWER_RUN) $(POWER_OUT)/clock_pins.tsv > $(POWER_OUT)/breakdown.md
	cat $(POWER_OUT)/breakdown.md

# setup endpoints of a routed layout under another SDC, by unit and path group (runs/r14_grade_measure.rst)
PROFILE_ODB  ?= $(FLOW_BUILD)/6_final.odb
PROFILE_SPEF ?= build/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
PROFILE_FAST_SPEF ?= build/signoff/$(SIGNOFF_NAME)/parasitics/FF.spef
PROFILE_SDC  ?= $(SDC_FUNC)
# endpoints listed up to this setup slack
PROFILE_LIMIT_PS ?= 100
PROFILE_OUT  ?= build/profile$(GRADE_SUFFIX)
.PHONY: slack-profile
slack-profile:
	@mkdir -p $(PROFILE_OUT)
	IN_ODB=$(PROFILE_ODB) IN_SPEF=$(PROFILE_SPEF) MODE_SDC=$(PROFILE_SDC) OUT_TSV=$(PROFILE_OUT)/endpoints.tsv CORNERS=ss \
	  SLACK_LIMIT_PS=$(PROFILE_LIMIT_PS) $(OPENROAD) tools/slack_profile.tcl > $(PROFILE_OUT)/slack_profile.log 2>&1
	IN_ODB=$(PROFILE_ODB) IN_SPEF=$(PROFILE_FAST_SPEF) MODE_SDC=$(PROFILE_SDC) CORNERS=ff HOLD_ONLY=1 \
	  $(OPENROAD) tools/slack_profile.tcl > $(PROFILE_OUT)/hold_ff.log 2>&1
	python3 tools/slack_profile.py $(PROFILE_OUT)/endpoints.tsv > $(PROFILE_OUT)/slack_profile.md
	grep -A30 hold_wns_ps $(PROFILE_OUT)/hold_ff.log >> $(PROFILE_OUT)/slack_profile.md
	cat $(PROFILE_OUT)/slack_profile.md

# Whole sign-off of both grades, side by side: every stage to GDS and the views, then the
# sign-off command and the project's checks, then the power breakdown and the paths across
# clock gates. SIGNOFF_FLAGS = --record renews each grade's rows of runs/signoff.csv.
GRADES ?= 1000mhz 1100mhz
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-grade
signoff:
	$(MAKE) -j $(words $(GRADES)) $(addprefix signoff-,$(GRADES))

signoff-%:
	$(MAKE) GRADE=$* signoff-grade

signoff-grade: final views
	status=0; \
	$(MAKE) stage-hashes || status=1; \
	$(MAKE) views-check || status=1; \
	signoff run signoff/$(SIGNOFF_NAME).toml -D flow=$(FLOW_BUILD) -D odb=$(FLOW_BUILD)/6_final.odb -j $(NUM_CORES) \
	  $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_NAME) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) power-breakdown || status=1; \
	$(MAKE) gate-paths || status=1; \
	exit $$status
