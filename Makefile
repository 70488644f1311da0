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

# whole sign-off: every stage to GDS and the views, then the sign-off command and the project's
# checks
# SIGNOFF_FLAGS = --record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: final views
	status=0; \
	$(MAKE) stage-hashes || status=1; \
	$(MAKE) views-check || status=1; \
	signoff run signoff/qrx_dsp.toml -D flow=$(FLOW_BUILD) -D odb=$(FLOW_BUILD)/6_final.odb -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/qrx_dsp || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
