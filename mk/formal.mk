# REFILL WAIT PROOF
# A k-induction proves that the drain window's refill wait never passes 3 cycles,
# so its limit of 8 is never reached, and a cover shows that 3 is reached under the
# same assumptions. Outside CI, about 10 seconds on three processors. Each task
# must end in PASS, and an error, a time-out or an unknown result fails the target.
# REFILL_RTL names the RTL that is read, the release's by default, and 1.0, release
# 1.0's drain window (mk/release.mk), is the bad input.
REFILL_RTL ?= $(RELEASE)
REFILL_RTL_DIR = $(if $(filter 1.0,$(REFILL_RTL)),$(RELEASE_1_0_DIR)/rtl,rtl)
REFILL_READY = $(if $(filter 1.0,$(REFILL_RTL)),$(RELEASE_1_0_READY))
REFILL_DIR = $(BUILD)/formal/refill_wait_$(subst .,_,$(REFILL_RTL))
REFILL_SOURCES = rts_staging.sv rts_drain.sv rts_sram_128x64.sv macros/fakeregfile_128x64.v
REFILL_TASKS = proof reach
REFILL_JOBS ?= 3
ifneq ($(filter refill-wait-proof,$(MAKECMDGOALS)),)
ifeq ($(filter 1.0 $(RELEASE),$(REFILL_RTL)),)
$(error REFILL_RTL is $(REFILL_RTL), not 1.0 or $(RELEASE))
endif
endif

.PHONY: refill-wait-proof refill-wait-proof-case

refill-wait-proof: $(REFILL_READY)
	rm -rf $(REFILL_DIR)
	mkdir -p $(REFILL_DIR)/rtl
	cp tests/formal/refill_wait.sby tests/formal/refill_wait_harness.sv $(REFILL_DIR)/
	cd $(REFILL_RTL_DIR) && cp --parents $(REFILL_SOURCES) $(abspath $(REFILL_DIR))/rtl/
	@cd $(REFILL_DIR) && taskset -c $(FLOW_CPUS) sby -f -j $(REFILL_JOBS) refill_wait.sby $(REFILL_TASKS) > sby.log 2>&1; \
	status=$$?; \
	for task in $(REFILL_TASKS); do \
	    log=refill_wait_$$task/logfile.txt; \
	    verdict=$$(grep -s -o 'DONE (.*' $$log | tail -1); \
	    echo "refill-wait-proof: release $(REFILL_RTL) RTL, $$task: $${verdict:-no verdict}"; \
	    sed -n 's/^.*summary: *//p' $$log 2>/dev/null | grep -E '^(successful|failed|reached|unreached|refill_wait_harness)' \
	        | awk '!seen[$$0]++' | head -4; \
	    [ "$$verdict" = "DONE (PASS, rc=0)" ] || status=1; \
	done; \
	[ $$status -eq 0 ] || tail -3 sby.log; \
	exit $$status

# The proof must fail on release 1.0's RTL with a counterexample to the bound itself,
# since there the window may ask for entries that are not yet committed.
refill-wait-proof-case:
	@mkdir -p $(BUILD)/formal
	@log=$(BUILD)/formal/refill_wait_case.log; \
	if $(MAKE) --no-print-directory -f Makefile refill-wait-proof REFILL_RTL=1.0 > $$log 2>&1; then \
	    echo "refill-wait-proof-case: the proof passed on release 1.0's RTL"; exit 1; \
	elif grep -q "proof: DONE (FAIL" $$log && grep -q "failed assertion refill_wait_harness.refill_bound" $$log; then \
	    echo "refill-wait-proof-case: failed as expected on release 1.0's RTL"; \
	    grep -m 1 "proof: DONE" $$log; grep -m 1 "failed assertion refill_wait_harness.refill_bound" $$log; \
	else \
	    echo "refill-wait-proof-case: failed for another reason"; tail -5 $$log; exit 1; \
	fi
