# ---------------------------------------------------------------------------
# force_miss.mk    Workload power of vtu_lp_a1 with CTRL[0] set
# ---------------------------------------------------------------------------

# The stepping's sources and layout are read as they stand. The patched
# copy, its configuration and its power run go in a folder of their own.
FORCE_MISS_LEVEL   = build/vtu_lp_a1
FORCE_MISS_BUILD   = $(FORCE_MISS_LEVEL)/force_miss
FORCE_MISS_SRC     = $(FORCE_MISS_BUILD)/src
FORCE_MISS_CONFIG  = $(FORCE_MISS_BUILD)/vtu_lp_a1_force_miss.toml
FORCE_MISS_SIGNOFF = $(FORCE_MISS_BUILD)/signoff
FORCE_MISS_JOBS   ?= 4

# The bit-clear workload's run, from the stepping's sign-off
FORCE_MISS_CLEAR_RUN ?= build/signoff-rec/vtu_lp_a1

force_miss_origin = python3 scripts/power_origin.py $(1) --limits signoff/vtu_lp_a1.limits.toml \
	--lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(2)

# By origin, with CTRL[0] set and clear, from the two runs as they stand
define force_miss_tables
	$(call force_miss_origin,$(FORCE_MISS_SIGNOFF),$(FORCE_MISS_BUILD)/power_origin.txt)
	$(call force_miss_origin,$(FORCE_MISS_CLEAR_RUN),$(FORCE_MISS_BUILD)/power_origin_clear.txt) > /dev/null
	@grep -H 'sign-off power_mw' $(FORCE_MISS_BUILD)/power_origin.txt $(FORCE_MISS_BUILD)/power_origin_clear.txt
endef

.PHONY: force-miss-src force-miss-power force-miss-origin force-miss-case \
        force-miss-ir-set force-miss-ir-clear force-miss-supply

# ---------------------------------------------------------------------------
# Sources and configuration
# ---------------------------------------------------------------------------

# The added run takes the place of the second random run, so the bench
# keeps twelve runs.
force-miss-src:
	test -f $(FORCE_MISS_LEVEL)/src/design.json || { echo "force-miss-src: no sources in $(FORCE_MISS_LEVEL)/src"; exit 1; }
	rm -rf $(FORCE_MISS_SRC) && mkdir -p $(FORCE_MISS_BUILD)
	cp -r $(FORCE_MISS_LEVEL)/src $(FORCE_MISS_SRC)
	patch -p1 -d $(FORCE_MISS_SRC) --no-backup-if-mismatch < tests/power/force_miss_tb.patch
	python3 scripts/force_miss_config.py --source $(FORCE_MISS_LEVEL)/src --copy $(FORCE_MISS_SRC) \
		--config signoff/vtu_lp_a1.toml --run '+test=workload_force_miss' --replace '+test=random +seed=2' \
		--out-config $(FORCE_MISS_CONFIG)
	signoff validate $(FORCE_MISS_CONFIG)

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

force-miss-power: force-miss-src
	signoff run $(FORCE_MISS_CONFIG) --only power --out $(FORCE_MISS_SIGNOFF) -j $(FORCE_MISS_JOBS)
	$(force_miss_tables)

# The tables again, without a new run
force-miss-origin:
	$(force_miss_tables)

# A run to replace that the bench does not list must fail.
force-miss-case:
	@mkdir -p $(FORCE_MISS_BUILD)
	@$(call expect_failure,python3 scripts/force_miss_config.py --source $(FORCE_MISS_LEVEL)/src \
		--copy $(FORCE_MISS_BUILD)/case --config signoff/vtu_lp_a1.toml --run '+test=workload_force_miss' \
		--replace '+test=random +seed=9' --out-config $(FORCE_MISS_BUILD)/case.toml,\
		$(FORCE_MISS_BUILD)/force_miss_case.log,no run ..test=random .seed=9. to replace)

# ---------------------------------------------------------------------------
# Static drop
# ---------------------------------------------------------------------------

# Sign-off's power and static drop with the bit set, and with it clear on
# the same layout, each in a run of its own (make -j2 runs them side by
# side). The project's solver then takes the activity of each run, as the
# peak figures do, and its drop with the bit set is scaled by sign-off's
# drop over its own with the bit clear. Run with DERIVATIVE=lp, so that
# the version's layout settings read the stepping's database.
FORCE_MISS_IR_SET   = $(FORCE_MISS_BUILD)/signoff_ir_set
FORCE_MISS_IR_CLEAR = $(FORCE_MISS_BUILD)/signoff_ir_clear
FORCE_MISS_ODB      = $(abspath $(FORCE_MISS_LEVEL))/layout/results/asap7/vtu/base/6_final.odb
FORCE_MISS_SPEF     = $(abspath $(FORCE_MISS_LEVEL))/views/vtu_slow.spef

force-miss-ir-set: force-miss-src
	signoff run $(FORCE_MISS_CONFIG) --only power,ir --out $(FORCE_MISS_IR_SET) -j $(FORCE_MISS_JOBS)

force-miss-ir-clear:
	signoff run signoff/vtu_lp_a1.toml --only power,ir --out $(FORCE_MISS_IR_CLEAR) -j $(FORCE_MISS_JOBS)

force-miss-supply: LAYOUT_DIR = $(abspath $(FORCE_MISS_BUILD))/layout
force-miss-supply: $(if $(REPORT_ONLY),,force-miss-ir-set force-miss-ir-clear)
	$(foreach case,set clear,SUPPLY_PEAK=0 SUPPLY_ODB=$(FORCE_MISS_ODB) SUPPLY_SPEF=$(FORCE_MISS_SPEF) \
		SUPPLY_ACTIVITY=$(abspath $(FORCE_MISS_BUILD))/signoff_ir_$(case)/activity/activity.tcl \
		SUPPLY_REPORT=$(abspath $(FORCE_MISS_BUILD))/supply_$(case).txt \
		$(call layout_script,flow/peak_supply.tcl,supply_$(case)) > /dev/null$(newline))
	python3 scripts/force_miss_supply.py --set-run $(FORCE_MISS_IR_SET) --clear-run $(FORCE_MISS_IR_CLEAR) \
		--set-solver $(FORCE_MISS_BUILD)/supply_set.txt --clear-solver $(FORCE_MISS_BUILD)/supply_clear.txt \
		--out $(FORCE_MISS_BUILD)/supply.txt
