# ---------------------------------------------------------------------------
# a1.mk    A1 metal-only respin on a released layout
# ---------------------------------------------------------------------------

# The respin of A0 builds in build/vtu_a1, and with DERIVATIVE=lp that of
# the low-power version in build/vtu_lp_a1, from the same scripts.
A1_BUILD   = $(BUILD)_a1
A1_SRC     = $(A1_BUILD)/src
A1_LAYOUT  = $(A1_BUILD)/layout
A1_RESULTS = $(A1_LAYOUT)/results/asap7/vtu/base
A1_FINAL   = $(A1_BUILD)/final
A1_SIGNOFF_CONFIG = $(basename $(SIGNOFF_CONFIG))_a1.toml
a1_level_check = $(if $(wildcard $(A1_SIGNOFF_CONFIG)),,$(error this level has no A1 stepping: no $(A1_SIGNOFF_CONFIG)))

# The ECO starts from A0's routed database. Give A0_FINAL on the command
# line to start from another one; A0's layout is then not brought up to date.
A0_FINAL ?= $(RESULTS)/6_final.odb
A0_GDS   ?= $(BUILD)/final/vtu.gds
a1_after_a0 = $(if $(filter command line,$(origin A0_FINAL)),,gds)

.PHONY: a1-src a1-synth a1-sim a1-eco a1-eco-slack a1-gds a1-views a1-signoff a1-layers

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# A1's patch changes A0's files; the low-power copies then take the same
# change through their own listed changes.
a1-src:
	$(a1_level_check)
	rm -rf $(A1_SRC) && mkdir -p $(A1_SRC)
	cp -r rtl tb models doc constraints $(A1_SRC)/
	cp $(DESIGN_JSON) $(A1_SRC)/design.json
	patch -p1 -d $(A1_SRC) --no-backup-if-mismatch < eco/a1_rtl.patch
	patch -p1 -d $(A1_SRC) --no-backup-if-mismatch < eco/a1_tb.patch
	python3 scripts/rtl_copies.py apply --root $(A1_SRC)
	python3 eco/a1_design.py $(A1_SRC)

a1-synth: a1-src
	$(MAKE) --no-print-directory synth BUILD=$(A1_BUILD) FILE_LIST=$(A1_SRC)/$(FILE_LIST)

a1-sim: a1-src
	signoff run $(A1_SIGNOFF_CONFIG) --only lock,design,bench --out $(A1_BUILD)/sim

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The flow's make steps, run in the A1 copy of the layout. A0's own layout
# must never be the target, so a failed substitution stops make.
A1_LAYOUT_MAKE = $(patsubst WORK_HOME=%,WORK_HOME=$(abspath $(A1_LAYOUT)),$(LAYOUT_MAKE))
a1_check_layout = $(if $(findstring WORK_HOME=$(abspath $(A1_LAYOUT)),$(A1_LAYOUT_MAKE)),,\
	$(error the layout steps do not name WORK_HOME, so the A1 layout folder cannot be set))
a1_script = $(a1_check_layout)$(A1_LAYOUT_MAKE) RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) run
a1_step   = $(a1_check_layout)$(A1_LAYOUT_MAKE) $(addprefix do-,$(1))

a1-eco: $(a1_after_a0)
	rm -rf $(A1_RESULTS) && mkdir -p $(A1_RESULTS) $(A1_FINAL)
	cp $(A0_FINAL) $(A1_RESULTS)/a0_final.odb
	cp $(dir $(A0_FINAL))6_final.sdc $(A1_RESULTS)/a0_final.sdc
	$(call a1_script,flow/eco_a1.tcl,7_eco_a1)
	cp $(A1_RESULTS)/6_final.def $(A1_FINAL)/vtu.def

# Setup slack at SS of the nets that the ECO would change, on A0 alone
a1-eco-slack: $(a1_after_a0)
	mkdir -p $(A1_RESULTS)
	cp $(A0_FINAL) $(A1_RESULTS)/a0_final.odb
	cp $(dir $(A0_FINAL))6_final.sdc $(A1_RESULTS)/a0_final.sdc
	ECO_A1_REPORT_ONLY=1 $(call a1_script,flow/eco_a1.tcl,7_eco_a1_slack)

a1-gds:
	$(call a1_step,gds)
	cp $(A1_RESULTS)/6_final.gds $(A1_FINAL)/vtu.gds

a1-views:
	mkdir -p $(A1_BUILD)/views
	cp $(A1_FINAL)/vtu.gds $(A1_BUILD)/views/vtu.gds
	$(foreach corner,slow fast typical,VIEW_CORNER=$(corner) VIEW_MODE=func VIEW_DIR=$(abspath $(A1_BUILD)/views) \
		$(call a1_script,flow/views.tcl,views_$(corner))$(newline))
	VIEW_CORNER=slow VIEW_MODE=shift VIEW_DIR=$(abspath $(A1_BUILD)/views) $(call a1_script,flow/views.tcl,views_shift)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

a1-signoff:
	signoff run $(A1_SIGNOFF_CONFIG)

# The respin's own figures, by the scripts that report the released levels:
# clock insertion and slew per corner, hold by cause at FF and SS, power by
# origin from its sign-off run, and the changed connections with the spares
# used and left
A1_REPORT_MAKE = $(MAKE) --no-print-directory BUILD=$(A1_BUILD) SIGNOFF_CONFIG=$(A1_SIGNOFF_CONFIG) REPORT_ONLY=1

.PHONY: a1-reports
a1-reports:
	$(A1_REPORT_MAKE) clock-report hold-classes power-origin
	mkdir -p $(A1_BUILD)/reports
	python3 scripts/a1_changes.py --base $(BUILD)/final/vtu.def --respin $(A1_FINAL)/vtu.def \
		--spares $(A1_BUILD)/views/vtu_spares.csv --eco-log $(A1_LAYOUT)/logs/asap7/vtu/base/7_eco_a1.log \
		--report $(A1_BUILD)/reports/a1_changes.txt

a1-layers:
	$(MAKE) --no-print-directory -f scripts/checks.mk check-layers A=$(A0_GDS) B=$(A1_FINAL)/vtu.gds TOP=vtu \
		CHECKS_DIR=$(A1_BUILD)/checks
