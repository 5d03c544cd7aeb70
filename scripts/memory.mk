# ---------------------------------------------------------------------------
# memory.mk    Peak memory of a command's process tree
# ---------------------------------------------------------------------------

PEAK_MEMORY     = python3 scripts/peak_memory.py
PEAK_CASE_DIR   = $(CHECKS_DIR)/peak-memory
PEAK_CASE_LOW   = 300
PEAK_CASE_HIGH  = 400

.PHONY: peak-memory-case

# $(call peak_case_tree,MB): a python3 whose own child holds MB of touched
# memory for 3 s
peak_case_tree = python3 -c 'import subprocess, sys; sys.exit(subprocess.call([sys.executable, "-c", \
	"import time; block = bytes(1) * ($(1) << 20); time.sleep(3)"]))'

# $(call peak_in_range,FILE): both peaks in FILE within the case's range
peak_in_range = awk -v low=$(PEAK_CASE_LOW) -v high=$(PEAK_CASE_HIGH) \
	'$$1 == "peak_rss_mb" || $$1 == "peak_pss_mb" { found++; \
		if ($$2 < low || $$2 > high) { print FILENAME ": " $$1 " " $$2 " outside " low " to " high " MB"; bad = 1 } } \
	END { if (found != 2) print FILENAME ": no peak_rss_mb and peak_pss_mb lines"; exit bad || found != 2 }' $(1)

PEAK_CASE_HELD  = $(PEAK_MEMORY) --out $(PEAK_CASE_DIR)/held.txt --interval 0.5 -- $(call peak_case_tree,300)
PEAK_CASE_SMALL = $(PEAK_MEMORY) --out $(PEAK_CASE_DIR)/small.txt --interval 0.5 -- $(call peak_case_tree,100)
PEAK_CASE_NONE  = $(PEAK_MEMORY) --out $(PEAK_CASE_DIR)/none.txt -- no-such-command-here
PEAK_CASE_EXIT  = $(PEAK_MEMORY) --out $(PEAK_CASE_DIR)/exit.txt --interval 0.5 -- sh -c 'sleep 1; exit 3'

# A tree holding 300 MB must come out within the range, and one holding
# 100 MB must not. A command that cannot start must leave no figures, and a
# failing one must pass its exit code on.
peak-memory-case:
	rm -rf $(PEAK_CASE_DIR) && mkdir -p $(PEAK_CASE_DIR)
	$(PEAK_CASE_HELD)
	cat $(PEAK_CASE_DIR)/held.txt
	@$(call peak_in_range,$(PEAK_CASE_DIR)/held.txt)
	@$(call expect_failure,$(PEAK_CASE_SMALL) && $(call peak_in_range,$(PEAK_CASE_DIR)/small.txt),\
		$(PEAK_CASE_DIR)/small.log,: peak_rss_mb [0-9]+ outside)
	@$(call expect_failure,$(PEAK_CASE_NONE),$(PEAK_CASE_DIR)/none.log,^peak_memory: cannot start no-such-command-here)
	@test ! -e $(PEAK_CASE_DIR)/none.txt || { echo "$(PEAK_CASE_DIR)/none.txt: written for a command that never ran"; exit 1; }
	@code=0; $(PEAK_CASE_EXIT) > $(PEAK_CASE_DIR)/exit.log 2>&1 || code=$$?; cat $(PEAK_CASE_DIR)/exit.log; \
	test $$code = 3 || { echo "$(PEAK_CASE_DIR)/exit.log: exit $$code, expected 3"; exit 1; }; \
	grep -q -E '^exit +3$$' $(PEAK_CASE_DIR)/exit.txt || { echo "$(PEAK_CASE_DIR)/exit.txt: no line 'exit 3'"; exit 1; }; \
	echo "Exit code passed on: 3"
