# Lock-step comparison of the RTL with release 1.2's

# one folder a grade, since make signoff runs both grades' checks side by side
LOCKSTEP_BUILD := build/lockstep$(GRADE_SUFFIX)
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6
LOCKSTEP_EPISODES ?= 64

# The design under test is design.json's RTL. LOCKSTEP_RTL on the command line picks other
# files, for example those of build/eco/src/design.json.
LOCKSTEP_RTL ?= $(RTL_FILES)

.PHONY: lockstep lockstep-fault lockstep-reference

lockstep:
	sh tests/lockstep/run.sh -w $(LOCKSTEP_BUILD)/design -s "$(LOCKSTEP_SEEDS)" -e $(LOCKSTEP_EPISODES) $(LOCKSTEP_RTL)

# The planted fault counts only where the same files pass, so that comparison runs first.
lockstep-fault: lockstep
	sh tests/lockstep/run.sh -f -w $(LOCKSTEP_BUILD)/fault -s 1 -e $(LOCKSTEP_EPISODES) $(LOCKSTEP_RTL)

# The committed reference against the release commit, which a shallow clone lacks
lockstep-reference:
	sh tests/lockstep/reference.sh check

# make checks and make checks-selftest
check-lockstep: lockstep
check-lockstep_reference: lockstep-reference

selftest-lockstep: lockstep-fault

# A copy of the reference with the LMS hold taken out of the update decision
selftest-lockstep_reference:
	rm -rf $(CHECKS_BUILD)/selftest/release_1_2
	mkdir -p $(CHECKS_BUILD)/selftest
	cp -r tests/fixtures/release_1_2 $(CHECKS_BUILD)/selftest/release_1_2
	sed -i 's/ && !cfg_lms_hold;/;/' $(CHECKS_BUILD)/selftest/release_1_2/rtl/pol_equalizer.sv
	@$(call expect_failure,sh tests/lockstep/reference.sh check $(CHECKS_BUILD)/selftest/release_1_2,\
	  $(CHECKS_BUILD)/selftest/lockstep_reference.out,'^FAIL .* differs from')
