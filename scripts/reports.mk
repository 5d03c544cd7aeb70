# ---------------------------------------------------------------------------
# reports.mk    Area and hold-buffer reports of the final layout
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

.PHONY: area-report hold-classes

# The flow's run step keeps its log under the layout folder, so these
# sessions get a layout folder of their own in REPORTS_DIR, and the build
# they read is left as it is.
area-report hold-classes: LAYOUT_DIR = $(REPORTS_DIR)/layout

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
