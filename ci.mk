# ---------------------------------------------------------------------------
# ci.mk    Testbench, sign-off and continuous-integration targets
# ---------------------------------------------------------------------------

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CI_DIR        = build/ci

.PHONY: sim signoff-function signoff-early ci ci-steps

# ---------------------------------------------------------------------------
# Testbench on the RTL
# ---------------------------------------------------------------------------

# The twelve runs of design.json in the sign-off's own simulator build
sim:
	$(SIGNOFF) run signoff/vtu.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/sim

# Bench, coverage and mutants, as CI runs them
signoff-function:
	$(SIGNOFF) run signoff/vtu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(CI_DIR)/function

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Each step runs even when an earlier one failed; the summary line counts
# them, and any failure fails the whole.
CI_STEPS = signoff-function ci-flow check-equivalence early-levels check-floorplan check-cases \
           check-xprop check-xprop-bad check-scan-placed check-scan-broken check-layers-bad \
           supply-report-case power-origin-case lp-copies lp-copies-bad rf-copies rf-copies-bad \
           rf-ram-test rf-ram-test-bad peak-memory-case readme-levels readme-levels-bad

# The early sign-off of A0's placed design, and the 1 GHz grade, the
# compact derivative, the low-power version and the register-file version
# through placement with their early sign-off and floorplan checks, side
# by side
grade-early:
	$(MAKE) --no-print-directory GRADE=1ghz grade-design early check-floorplan

compact-early:
	$(MAKE) --no-print-directory DERIVATIVE=compact early check-floorplan

lp-early:
	$(MAKE) --no-print-directory DERIVATIVE=lp early check-floorplan

rf-early:
	$(MAKE) --no-print-directory DERIVATIVE=rf early check-floorplan

early-levels: place
	mkdir -p $(CI_DIR)
	status=0; \
	$(call in_background,$(CI_DIR),a0-early,$(MAKE) --no-print-directory early) \
	$(call in_background,$(CI_DIR),grade-early,$(MAKE) --no-print-directory grade-early) \
	$(call in_background,$(CI_DIR),compact-early,$(MAKE) --no-print-directory compact-early) \
	$(call in_background,$(CI_DIR),lp-early,$(MAKE) --no-print-directory lp-early) \
	$(call in_background,$(CI_DIR),rf-early,$(MAKE) --no-print-directory rf-early) \
	wait; \
	$(call background_status,$(CI_DIR),a0-early grade-early compact-early lp-early rf-early); \
	exit $$status

check-scan-placed: place
	$(MAKE) --no-print-directory check-scan NETLIST=$(BUILD)/placed.v

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); echo "pass $$step"; \
		else \
			failed=$$((failed + 1)); failures="$$failures $$step"; echo "FAIL $$step"; \
			tail -25 $(CI_DIR)/$$step.log; \
		fi; \
	done; \
	echo "failed steps:$${failures:- none}"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
