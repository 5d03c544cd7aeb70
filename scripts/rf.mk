# ---------------------------------------------------------------------------
# rf.mk    Unit test of the register-file version's page-TLB memory wrapper
# ---------------------------------------------------------------------------
#
# Included by the Makefile after scripts/checks.mk, whose CELL_MODELS,
# CHECKS_DIR and expect_failure it uses.

include tools/checks_sim.mk

FLOW_HOME   ?= /opt/orfs/flow
CHECKS_DIR  ?= build/checks
CELL_MODELS ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

RF_RAM_DIR     = $(CHECKS_DIR)/rf-ram
RF_RAM_TB      = tests/rf/vtu_rf_ram_tb.sv
RF_RAM_WRAPPER = rtl/rf/vtu_ram_128x64.sv
RF_RAM_SOURCES = rtl/vtu_clock_gate.sv models/fakeregfile_128x64.sv models/fakeram7_128x64.sv
RF_RAM_PASS    = ^RF RAM TEST PASS$$

# $(call rf_ram_sim,WRAPPER,WORK): the testbench on WRAPPER, log in
# WORK/sim.log. The output keeps the log's first lines and the testbench's
# own findings, since a bad wrapper makes the model report every cycle.
rf_ram_sim = ( mkdir -p $(2) && \
	printf '%s\n' $(abspath $(RF_RAM_TB) $(1) $(RF_RAM_SOURCES)) $(CELL_MODELS) > $(2)/sim.f && \
	$(subst {files},$(2)/sim.f,$(subst {top},vtu_rf_ram_tb,$(SIM_FOUR_STATE))) > $(2)/sim.log 2>&1; \
	code=$$?; head -4 $(2)/sim.log; grep -E '^(MISMATCH|checked|errors|RF RAM TEST)' $(2)/sim.log; \
	echo "($$(wc -l < $(2)/sim.log) lines in $(2)/sim.log)"; \
	exit $$code )

# $(call rf_ram_bad,CASE,PATTERN): the bad wrapper tests/cases/rf/CASE.sv
# must fail with a line like PATTERN
rf_ram_bad = $(call expect_failure,$(call rf_ram_sim,tests/cases/rf/$(1).sv,$(RF_RAM_DIR)/bad/$(1)),\
	$(RF_RAM_DIR)/bad/$(1).log,$(2))

.PHONY: rf-ram-test rf-ram-test-bad

rf-ram-test:
	@test -n "$(CELL_MODELS)" || { echo "No cell models under $(FLOW_HOME)"; exit 1; }
	rm -rf $(RF_RAM_DIR)/good
	$(call rf_ram_sim,$(RF_RAM_WRAPPER),$(RF_RAM_DIR)/good)
	@grep -q -E '$(RF_RAM_PASS)' $(RF_RAM_DIR)/good/sim.log || \
		{ echo "$(RF_RAM_DIR)/good/sim.log: no line like '$(RF_RAM_PASS)'"; exit 1; }

rf-ram-test-bad:
	@test -n "$(CELL_MODELS)" || { echo "No cell models under $(FLOW_HOME)"; exit 1; }
	rm -rf $(RF_RAM_DIR)/bad && mkdir -p $(RF_RAM_DIR)/bad
	@$(call rf_ram_bad,read_in_write,^MISMATCH .*: read and write ports both enabled$$)
	@grep -q 'fakeregfile_128x64: read and write of word' $(RF_RAM_DIR)/bad/read_in_write/sim.log || \
		{ echo "read_in_write: the register-file model did not report the read and write of one word"; exit 1; }
	@echo "Failed as expected: the register-file model reports the read and write of one word"
	@$(call rf_ram_bad,wclk_ungated,^MISMATCH .*: wclk rising edges 1$(comma) expected 0$$)
	@$(call rf_ram_bad,wmask_short,^MISMATCH .*: write mask 00000000ffffffff$(comma) not all ones$$)
	@$(call rf_ram_bad,rdata_from_write,^MISMATCH .*ce 1 we 1 .*: rdata [0-9a-f]+$(comma) SRAM model)
	@$(call rf_ram_bad,waddr_late,^MISMATCH .*ce 1 we 0 .*: rdata [0-9a-f]+$(comma) SRAM model)
	@$(call rf_ram_bad,test_en_ignored,^MISMATCH .*test_en 1 .*: [rw]clk rising edges 0$(comma) expected 1$$)
