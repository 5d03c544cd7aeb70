# ---------------------------------------------------------------------------
# reports.mk    Area, hold, SRAM-gate and power reports of the final layout
# ---------------------------------------------------------------------------

# The build's results folder is taken now, before the layout folder of
# these targets is set below.
REPORT_RESULTS := $(abspath $(RESULTS))
REPORT_ODB     ?= $(REPORT_RESULTS)/6_final.odb
REPORT_STAGES  ?= $(REPORT_RESULTS)
REPORT_NETLIST ?= $(abspath $(BUILD))/synth/vtu.v
REPORT_SPEF    ?= $(abspath $(VIEWS))
REPORTS_DIR    ?= $(abspath $(BUILD))/reports
HOLD_CORNERS   ?= fast slow

.PHONY: area-report hold-classes sram-gates power-origin power-origin-case peak-supply

# The flow's run step keeps its log under the layout folder, so these
# sessions get a layout folder of their own in REPORTS_DIR, and the build
# they read is left as it is.
area-report hold-classes sram-gates peak-supply: LAYOUT_DIR = $(REPORTS_DIR)/layout

# Stage databases and their labels, in flow order
AREA_STAGE_LIST = floorplan:2_1_floorplan global-placement:3_3_place_gp placement-repair:3_4_place_resized \
                  after-tree:4_1_cts after-global-route:5_1_grt

area-report:
	mkdir -p $(REPORTS_DIR)
	$(foreach stage,$(AREA_STAGE_LIST),AREA_ODB=$(REPORT_STAGES)/$(word 2,$(subst :, ,$(stage))).odb \
		AREA_NAMES=$(REPORTS_DIR)/names_$(word 1,$(subst :, ,$(stage))).txt \
		$(call layout_script,flow/area_report.tcl,area_names_$(word 1,$(subst :, ,$(stage)))) > /dev/null$(newline))
	AREA_ODB=$(REPORT_ODB) AREA_NETLIST=$(REPORT_NETLIST) AREA_REPORT=$(REPORTS_DIR)/area_report.txt \
	AREA_LAST_STAGE=routed \
	AREA_STAGES="$(foreach stage,$(AREA_STAGE_LIST),$(word 1,$(subst :, ,$(stage))) $(REPORTS_DIR)/names_$(word 1,$(subst :, ,$(stage))).txt)" \
		$(call layout_script,flow/area_report.tcl,area_report) > /dev/null
	cat $(REPORTS_DIR)/area_report.txt

# One corner a session, on the views' parasitics of that corner
hold-classes:
	mkdir -p $(REPORTS_DIR)
	$(foreach corner,$(HOLD_CORNERS),HOLD_CORNER=$(corner) HOLD_ODB=$(REPORT_ODB) \
		HOLD_SPEF=$(REPORT_SPEF)/vtu_$(corner).spef HOLD_REPORT=$(REPORTS_DIR)/hold_classes_$(corner).txt \
		$(call layout_script,flow/hold_classes.tcl,hold_classes_$(corner)) > /dev/null$(newline))
	cat $(foreach corner,$(HOLD_CORNERS),$(REPORTS_DIR)/hold_classes_$(corner).txt)

# SRAM enables and clock gates: setup at the slow corner, hold at the fast
# one, each in a session of its own
sram-gates:
	mkdir -p $(REPORTS_DIR)
	$(foreach corner,slow fast,GATES_CORNER=$(corner) GATES_ODB=$(REPORT_ODB) \
		GATES_SPEF=$(REPORT_SPEF)/vtu_$(corner).spef GATES_REPORT=$(REPORTS_DIR)/sram_gates_$(corner).txt \
		$(call layout_script,flow/sram_gates.tcl,sram_gates_$(corner)) > /dev/null$(newline))
	cat $(foreach corner,slow fast,$(REPORTS_DIR)/sram_gates_$(corner).txt)

# Workload power by origin and unit, from a sign-off run of this level
POWER_RUN ?= build/signoff/$(notdir $(SIGNOFF_CONFIG:.toml=))
power-origin:
	mkdir -p $(REPORTS_DIR)
	python3 scripts/power_origin.py $(POWER_RUN) --limits $(SIGNOFF_CONFIG:.toml=.limits.toml) \
		--lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(REPORTS_DIR)/power_origin.txt

# An instance table with a value that is not a number must fail.
power-origin-case:
	@mkdir -p $(BUILD)
	@$(call expect_failure,python3 scripts/power_origin.py tests/cases/power_origin_unparsed \
		--limits signoff/vtu.limits.toml --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM,\
		$(BUILD)/power_origin_case.log,not a number)

# Power and static drop per rail at the workload and with every SRAM
# clocked in every cycle, from the activity of this level's sign-off run,
# on the slow view's parasitics
peak-supply:
	mkdir -p $(REPORTS_DIR)
	$(foreach case,workload:0 peak:1,SUPPLY_PEAK=$(word 2,$(subst :, ,$(case))) SUPPLY_ODB=$(REPORT_ODB) \
		SUPPLY_SPEF=$(REPORT_SPEF)/vtu_slow.spef SUPPLY_ACTIVITY=$(abspath $(POWER_RUN))/activity/activity.tcl \
		SUPPLY_REPORT=$(REPORTS_DIR)/supply_$(word 1,$(subst :, ,$(case))).txt \
		$(call layout_script,flow/peak_supply.tcl,supply_$(word 1,$(subst :, ,$(case)))) > /dev/null$(newline))
	cat $(REPORTS_DIR)/supply_workload.txt $(REPORTS_DIR)/supply_peak.txt

# Page-TLB crossings at placement: arrival of the lookup address at each
# macro and delay from its read data to the first register
.PHONY: crossings
crossings: $(if $(REPORT_ONLY),,place)
	CROSSING_STAGE=3_place CROSSING_REPORT=$(abspath $(BUILD))/crossings_3_place.txt \
		$(call layout_script,flow/crossing_report.tcl,crossings_3_place) > /dev/null
	cat $(BUILD)/crossings_3_place.txt
