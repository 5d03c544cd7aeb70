# ---------------------------------------------------------------------------
# Makefile    Build, layout and check targets for vtu
# ---------------------------------------------------------------------------

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

LANES      ?= 11
THREADS    ?= 8

# GRADE=1ghz builds the 1 GHz speed grade in build/vtu_1ghz: the same RTL,
# outline and pins, with clk at 1000 ps and axi_clk at 2000 ps. Its own
# settings stand in the flow's stage files under the same condition, so that
# without GRADE the A0 build is unchanged.
GRADE      ?=
ifeq ($(GRADE),1ghz)
BUILD      ?= build/vtu_1ghz
export CLK_PERIOD := 1000
SYNTH_VT   := R L SL
SIGNOFF_CONFIG := signoff/vtu_1ghz.toml
# The timing model drops the full adder's arc from one output to the other,
# which the netlist timer follows, so the grade is synthesized without full
# adders (run r38).
SYNTH_DONT_USE := FAx1*
else ifneq ($(GRADE),)
$(error unknown GRADE '$(GRADE)': the grades are 1ghz, or none for A0)
endif
export GRADE

# DERIVATIVE=compact builds the compact derivative in build/vtu_compact: the
# same RTL, clocks and limits as A0 in a smaller die. Its settings stand in
# flow/compact/, one file a stage, and each joins the key of its stage.
DERIVATIVE ?=
#
# DERIVATIVE=lp builds the low-power version in build/vtu_lp: A0's function,
# clocks, outline and pins, with the SRAM clocks gated (the RTL's own
# copies of five files in rtl/lp/), and its settings in flow/lp/.
#
# DERIVATIVE=rf builds the register-file version in build/vtu_rf: the
# low-power RTL with the page TLB on two-port register files (rtl/rf/), in
# A0's outline and pins, with its settings in flow/rf/.
ifeq ($(DERIVATIVE),compact)
BUILD      ?= build/vtu_compact
SIGNOFF_CONFIG := signoff/vtu_compact.toml
else ifeq ($(DERIVATIVE),lp)
BUILD      ?= build/vtu_lp
SIGNOFF_CONFIG := signoff/vtu_lp.toml
FILE_LIST  ?= rtl/lp/files.f
DESIGN_JSON ?= design_lp.json
else ifeq ($(DERIVATIVE),rf)
BUILD      ?= build/vtu_rf
SIGNOFF_CONFIG := signoff/vtu_rf.toml
FILE_LIST  ?= rtl/rf/files.f
DESIGN_JSON ?= design_rf.json
SYNTH_MACROS := fakeregfile_128x64
else ifneq ($(DERIVATIVE),)
$(error unknown DERIVATIVE '$(DERIVATIVE)': the derivatives are compact, lp and rf, or none for A0)
endif
export DERIVATIVE
variant = $(if $(DERIVATIVE),$(wildcard flow/$(DERIVATIVE)/$(1).mk flow/$(DERIVATIVE)/$(1)_*.tcl))

BUILD      ?= build/vtu
SIGNOFF_CONFIG ?= signoff/vtu.toml
FILE_LIST  ?= rtl/files.f
DESIGN_JSON ?= design.json

LAYOUT_DIR  = $(BUILD)/layout
RESULTS     = $(LAYOUT_DIR)/results/asap7/vtu/base
STAMPS      = $(BUILD)/stamps
VIEWS       = $(BUILD)/views

include tools/tools.mk

.PHONY: all synth floorplan globalplace place cts route gds views \
        ci-flow check-equivalence early check-floorplan check-cases check-floorplan-cases ci-checks-cases \
        timing path-groups a1-slack a1-slack-bad clock-report supply-report supply-report-case picture floorplan-picture eco signoff clean

all: views

# ---------------------------------------------------------------------------
# Stage keys
# ---------------------------------------------------------------------------

# A stage is redone when the content of its inputs or of an earlier stage's
# inputs changes; file dates do not count. Each stage leaves a stamp named
# after its key.
key = $(shell { echo '$(2)'; cat $(1); } 2>/dev/null | sha256sum | cut -c1-16)

RTL_FILES = $(foreach file,$(shell sed -e 's|//.*||' -e 's|#.*||' -e '/^+/d' $(FILE_LIST) 2>/dev/null),\
              $(or $(wildcard $(file)),$(dir $(FILE_LIST))$(file)))

SYNTH_KEY       := $(call key,$(FILE_LIST) $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT),$(LANES) $(SYNTH_VT) $(GRADE)$(if $(SYNTH_DONT_USE), $(SYNTH_DONT_USE))$(if $(SYNTH_MACROS), $(SYNTH_MACROS)))
FLOORPLAN_KEY   := $(call key,flow/config.mk flow/floorplan.mk flow/floorplan.tcl flow/pins.tcl flow/pins_a0.tcl \
                     flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl flow/pins_scaled.tcl $(call variant,floorplan),$(SYNTH_KEY))
GLOBALPLACE_KEY := $(call key,flow/place.mk flow/after_first_placement.tcl flow/spares.tcl \
                     flow/scan_stitch.tcl $(call variant,place),$(FLOORPLAN_KEY))
PLACE_KEY       := $(call key,flow/place.mk flow/place_repair.tcl,$(GLOBALPLACE_KEY))
CTS_KEY         := $(call key,flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl \
                     flow/clock_balance.tcl tools/estimate_rules.tcl $(call variant,cts),$(PLACE_KEY))
ROUTE_KEY       := $(call key,flow/route.mk flow/global_route_pre.tcl flow/global_route_post.tcl \
                     flow/route_hold.tcl $(call variant,route),$(CTS_KEY))
GDS_KEY         := $(call key,flow/finish.mk flow/final_report_pre.tcl,$(ROUTE_KEY))
VIEWS_KEY       := $(call key,flow/views.tcl,$(GDS_KEY))

STAGES = synth floorplan globalplace place cts route gds views

# $(call restart,STAGE): forget the stamps of this stage and all later ones
restart = mkdir -p $(STAMPS) && rm -f $(foreach stage,$(wordlist $(call position,$(1)),99,$(STAGES)),$(STAMPS)/$(stage)-*)
position = $(words $(shell echo '$(STAGES)' | sed 's/\b$(1)\b.*//') x)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(STAMPS)/synth-$(SYNTH_KEY)

$(STAMPS)/synth-$(SYNTH_KEY):
	$(call restart,synth)
	mkdir -p $(BUILD)/synth $(RESULTS)
	$(call synthesize,$(BUILD)/synth)
	cp $(BUILD)/synth/vtu.v $(RESULTS)/1_2_yosys.v
	cp $(BUILD)/synth/reset_sync_instances.txt $(RESULTS)/
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(call layout_step,1_synth)
	grep -E '^(cells|registers|area)' $(BUILD)/synth/synth_results.txt
	touch $@

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	$(call restart,floorplan)
	$(call layout_step,floorplan)
	touch $@

# Spares and scan chains go in after a first placement.
globalplace: $(STAMPS)/globalplace-$(GLOBALPLACE_KEY)

$(STAMPS)/globalplace-$(GLOBALPLACE_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	$(call restart,globalplace)
	$(call layout_step,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp)
	touch $@

# The legal placement ends the CI flow; its DEF goes to the checks.
place: $(STAMPS)/place-$(PLACE_KEY)

$(STAMPS)/place-$(PLACE_KEY): $(STAMPS)/globalplace-$(GLOBALPLACE_KEY)
	$(call restart,place)
	$(call layout_step,3_4_place_resized 3_5_place_dp 3_place 3_place.sdc)
	$(call write_def,$(RESULTS)/3_place.odb,$(BUILD)/placed.def)
	$(call write_verilog,$(RESULTS)/3_place.odb,$(BUILD)/placed.v)
	touch $@

cts: $(STAMPS)/cts-$(CTS_KEY)

$(STAMPS)/cts-$(CTS_KEY): $(STAMPS)/place-$(PLACE_KEY)
	$(call restart,cts)
	$(call layout_step,cts)
	touch $@

route: $(STAMPS)/route-$(ROUTE_KEY)

$(STAMPS)/route-$(ROUTE_KEY): $(STAMPS)/cts-$(CTS_KEY)
	$(call restart,route)
	$(call layout_step,route)
	touch $@

gds: $(STAMPS)/gds-$(GDS_KEY)

$(STAMPS)/gds-$(GDS_KEY): $(STAMPS)/route-$(ROUTE_KEY)
	$(call restart,gds)
	$(call layout_step,finish gds)
	mkdir -p $(BUILD)/final
	$(call write_def,$(RESULTS)/6_final.odb,$(BUILD)/final/vtu.def)
	cp $(RESULTS)/6_final.gds $(BUILD)/final/vtu.gds
	touch $@

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

views: $(STAMPS)/views-$(VIEWS_KEY)

$(STAMPS)/views-$(VIEWS_KEY): $(STAMPS)/gds-$(GDS_KEY)
	$(call restart,views)
	mkdir -p $(VIEWS)
	cp $(BUILD)/final/vtu.gds $(VIEWS)/vtu.gds
	$(foreach corner,slow fast typical,VIEW_CORNER=$(corner) VIEW_MODE=func VIEW_DIR=$(abspath $(VIEWS)) \
		$(call layout_script,flow/views.tcl,views_$(corner))$(newline))
	VIEW_CORNER=slow VIEW_MODE=shift VIEW_DIR=$(abspath $(VIEWS)) $(call layout_script,flow/views.tcl,views_shift)
	touch $@

define newline


endef

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

ci-flow: place
	CHECK_MODE=func  $(call layout_script,flow/ci_checks.tcl,ci_checks_func)
	CHECK_MODE=shift $(call layout_script,flow/ci_checks.tcl,ci_checks_shift)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(BUILD)/early

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def \
		$(addprefix --config ,flow/config.mk $(call variant,floorplan) $(call variant,place)) \
		--reset-sync $(BUILD)/synth/reset_sync_instances.txt \
		--level $(basename $(notdir $(SIGNOFF_CONFIG))) --pending signoff/pending

# Each gate is seen to fail once on a bad input.
check-cases: check-floorplan-cases ci-checks-cases

check-floorplan-cases:
	python3 scripts/check_floorplan.py --cases tests/cases

ci-checks-cases: place
	! CHECK_MODE=unmatched CHECK_SDC_DIR=$(abspath tests/cases/ci) $(call layout_script,flow/ci_checks.tcl,ci_unmatched)
	! CHECK_MODE=func CHECK_FAULT=$(abspath tests/cases/ci/macro_moved.tcl) $(call layout_script,flow/ci_checks.tcl,ci_macro)
	! CHECK_MODE=func CHECK_FAULT=$(abspath tests/cases/ci/supply_open.tcl) $(call layout_script,flow/ci_checks.tcl,ci_supply)

# The synthesized and the placed netlist, scan chains in, against the RTL
check-equivalence: place
	$(call equivalence,$(RESULTS)/1_synth.odb,$(BUILD)/synth/stages,$(BUILD)/equivalence/synth)
	$(call equivalence,$(RESULTS)/3_place.odb,$(BUILD)/synth/stages,$(BUILD)/equivalence/place)

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Every level from the RTL to GDS, then each level signed off in a run of
# its own, then the project's own checks on the final netlists and GDS.
# The builds run in two streams of THREADS each (A0, A1, the low-power
# version and its A1; the grade and the compact derivative). The sign-off runs follow,
# at most SIGNOFF_RUN_PARALLEL at a time with SIGNOFF_RUN_JOBS each: five
# side by side ran out of the machine's 47 GB (run r35), and one sign-off
# run of the register-file version peaked at 15.0 GB resident with 5 jobs
# (run r42). Three runs start together and reach their peaks
# together, so three would need about 45 GB; two at 6 jobs each keep within
# the machine and leave its cores for nothing else. Each run's peak is
# measured into build/signoff-logs/memory.txt. Every step runs; the target
# fails if any of them failed.
FINAL_NETLIST    = $(RESULTS)/6_final.v
A1_NETLIST       = build/vtu_a1/views/vtu.v

GRADE_BUILD      = build/vtu_1ghz
GRADE_NETLIST    = $(GRADE_BUILD)/layout/results/asap7/vtu/base/6_final.v
GRADE_MAKE       = $(MAKE) --no-print-directory GRADE=1ghz CHECKS_DIR=$(GRADE_BUILD)/checks

COMPACT_BUILD    = build/vtu_compact
COMPACT_NETLIST  = $(COMPACT_BUILD)/layout/results/asap7/vtu/base/6_final.v
COMPACT_MAKE     = $(MAKE) --no-print-directory DERIVATIVE=compact CHECKS_DIR=$(COMPACT_BUILD)/checks

LP_BUILD         = build/vtu_lp
LP_NETLIST       = $(LP_BUILD)/layout/results/asap7/vtu/base/6_final.v
LP_MAKE          = $(MAKE) --no-print-directory DERIVATIVE=lp CHECKS_DIR=$(LP_BUILD)/checks

LP_A1_BUILD      = build/vtu_lp_a1
LP_A1_NETLIST    = $(LP_A1_BUILD)/views/vtu.v
LP_A1_MAKE       = $(MAKE) --no-print-directory DERIVATIVE=lp CHECKS_DIR=$(LP_A1_BUILD)/checks

RF_BUILD         = build/vtu_rf
RF_NETLIST       = $(RF_BUILD)/layout/results/asap7/vtu/base/6_final.v
RF_MAKE          = $(MAKE) --no-print-directory DERIVATIVE=rf CHECKS_DIR=$(RF_BUILD)/checks

SIGNOFF_LEVELS   = vtu vtu_a1 vtu_1ghz vtu_compact vtu_lp vtu_lp_a1 vtu_rf
SIGNOFF_RUN_JOBS ?= 6
SIGNOFF_RUN_PARALLEL ?= 2
# SIGNOFF_RUN_FLAGS=--release applies the release bars in the same runs.
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_LOGS     = build/signoff-logs

.PHONY: signoff-build-a0 signoff-build-others

signoff-build-a0: gds views
	$(MAKE) --no-print-directory a1-synth a1-eco a1-gds a1-views
	$(LP_MAKE) gds views
	$(LP_MAKE) a1-synth a1-eco a1-gds a1-views

signoff-build-others:
	$(GRADE_MAKE) grade-design gds views
	$(COMPACT_MAKE) gds views
	$(RF_MAKE) gds views

# $(call in_background,DIR,NAME,COMMAND): COMMAND as a shell job of the
# recipe, with its log and exit code in DIR
in_background = { $(3) > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).status; } &

# $(call background_status,DIR,NAMES): each job's exit code, and its log's
# tail where it failed; sets status to 1 if any did
background_status = for name in $(2); do \
		code=$$(cat $(1)/$$name.status 2>/dev/null || echo missing); \
		echo "$$name: exit $$code"; \
		if [ "$$code" != 0 ]; then tail -20 $(1)/$$name.log; status=1; fi; \
	done

signoff:
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(call in_background,$(SIGNOFF_LOGS),build-a0,$(MAKE) --no-print-directory signoff-build-a0) \
	$(call in_background,$(SIGNOFF_LOGS),build-others,$(MAKE) --no-print-directory signoff-build-others) \
	wait; \
	$(call background_status,$(SIGNOFF_LOGS),build-a0 build-others); \
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_RUN_PARALLEL) -I LEVEL sh -c \
		'$(PEAK_MEMORY) --out $(SIGNOFF_LOGS)/LEVEL.memory -- signoff run signoff/LEVEL.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_FLAGS) \
			> $(SIGNOFF_LOGS)/LEVEL.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/LEVEL.status' || true; \
	$(call background_status,$(SIGNOFF_LOGS),$(SIGNOFF_LEVELS)); \
	for level in $(SIGNOFF_LEVELS); do tail -1 $(SIGNOFF_LOGS)/$$level.log; done; \
	{ printf '%-12s %12s %12s %10s %18s\n' Level 'Peak RSS MB' 'Peak PSS MB' 'Wall s' 'Least free MB'; \
	  for level in $(SIGNOFF_LEVELS); do \
		awk -v level=$$level '{ value[$$1] = $$2 } END { printf "%-12s %12s %12s %10s %18s\n", level, \
			value["peak_rss_mb"], value["peak_pss_mb"], value["wall_s"], value["min_available_mb"] }' \
			$(SIGNOFF_LOGS)/$$level.memory || status=1; \
	  done; } | tee $(SIGNOFF_LOGS)/memory.txt; \
	$(MAKE) --no-print-directory a1-layers || status=1; \
	$(MAKE) --no-print-directory check-scan NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory check-xprop NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS=$(VIEWS) || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS=build/vtu_a1/views || status=1; \
	$(MAKE) --no-print-directory check-views-a1 A0_VIEWS=$(VIEWS) A1_VIEWS=build/vtu_a1/views || status=1; \
	$(MAKE) --no-print-directory check-views-bad VIEWS=$(VIEWS) || status=1; \
	$(MAKE) --no-print-directory check-xprop NETLIST=$(A1_NETLIST) FILE_LIST=build/vtu_a1/src/rtl/files.f \
		CHECKS_DIR=build/vtu_a1/checks || status=1; \
	$(GRADE_MAKE) check-scan NETLIST=$(GRADE_NETLIST) || status=1; \
	$(GRADE_MAKE) check-xprop NETLIST=$(GRADE_NETLIST) || status=1; \
	$(GRADE_MAKE) check-floorplan || status=1; \
	$(GRADE_MAKE) check-views VIEWS=$(GRADE_BUILD)/views || status=1; \
	$(GRADE_MAKE) check-views-grade A0_VIEWS=$(VIEWS) GRADE_VIEWS=$(GRADE_BUILD)/views || status=1; \
	$(GRADE_MAKE) a1-slack || status=1; \
	$(GRADE_MAKE) a1-slack-bad || status=1; \
	$(COMPACT_MAKE) check-scan NETLIST=$(COMPACT_NETLIST) || status=1; \
	$(COMPACT_MAKE) check-xprop NETLIST=$(COMPACT_NETLIST) || status=1; \
	$(COMPACT_MAKE) check-floorplan || status=1; \
	$(COMPACT_MAKE) check-views VIEWS=$(COMPACT_BUILD)/views || status=1; \
	$(COMPACT_MAKE) a1-slack || status=1; \
	$(LP_MAKE) check-scan NETLIST=$(LP_NETLIST) || status=1; \
	$(LP_MAKE) check-xprop NETLIST=$(LP_NETLIST) || status=1; \
	$(LP_MAKE) check-floorplan || status=1; \
	$(LP_MAKE) check-views VIEWS=$(LP_BUILD)/views || status=1; \
	$(LP_MAKE) check-views-grade A0_VIEWS=$(VIEWS) GRADE_VIEWS=$(LP_BUILD)/views VIEWS_LABEL=LP || status=1; \
	$(LP_MAKE) a1-slack || status=1; \
	$(MAKE) --no-print-directory power-origin || status=1; \
	$(LP_MAKE) power-origin || status=1; \
	$(LP_MAKE) sram-gates || status=1; \
	$(LP_MAKE) peak-supply || status=1; \
	$(LP_MAKE) a1-layers || status=1; \
	$(LP_A1_MAKE) check-scan NETLIST=$(LP_A1_NETLIST) || status=1; \
	$(LP_A1_MAKE) check-xprop NETLIST=$(LP_A1_NETLIST) FILE_LIST=$(LP_A1_BUILD)/src/rtl/lp/files.f || status=1; \
	$(LP_A1_MAKE) check-views VIEWS=$(LP_A1_BUILD)/views || status=1; \
	$(LP_A1_MAKE) check-views-a1 A0_VIEWS=$(LP_BUILD)/views A1_VIEWS=$(LP_A1_BUILD)/views || status=1; \
	$(LP_MAKE) a1-reports || status=1; \
	$(RF_MAKE) check-scan NETLIST=$(RF_NETLIST) || status=1; \
	$(RF_MAKE) check-xprop NETLIST=$(RF_NETLIST) || status=1; \
	$(RF_MAKE) check-floorplan || status=1; \
	$(RF_MAKE) check-views VIEWS=$(RF_BUILD)/views || status=1; \
	$(RF_MAKE) check-views-grade A0_VIEWS=$(VIEWS) GRADE_VIEWS=$(RF_BUILD)/views VIEWS_LABEL=RF || status=1; \
	$(RF_MAKE) a1-slack || status=1; \
	$(RF_MAKE) power-origin || status=1; \
	$(RF_MAKE) sram-gates || status=1; \
	$(RF_MAKE) peak-supply || status=1; \
	$(RF_MAKE) REPORT_ONLY=1 crossings || status=1; \
	$(MAKE) --no-print-directory check-checksums || status=1; \
	$(MAKE) --no-print-directory check-checksums-bad || status=1; \
	exit $$status

# The speed grade's design description: design.json with its clock periods
.PHONY: grade-design
grade-design:
	@test -n "$(CLK_PERIOD)" || { echo "grade-design: give GRADE=NAME"; exit 1; }
	mkdir -p $(BUILD)
	python3 scripts/grade_design.py design.json $(CLK_PERIOD) $(BUILD)/design.json

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# REPORT_ONLY=1 reports on a build as it stands, without bringing it up to
# date first, as for a respin, whose layout the stage keys do not cover.

# make timing STAGE=3_place: slack of a saved stage in the functional mode
STAGE ?= 3_place
timing:
	REPORT_STAGE=$(STAGE) $(call layout_script,flow/report_timing.tcl,timing_$(STAGE))

# Setup slack of the nets that respin A1 changes, placed and routed. The
# routed figures are held to the specification's 150 ps; the placed ones,
# with ideal clocks, are for comparison.
a1-slack: $(if $(REPORT_ONLY),,gds)
	$(foreach stage,3_place 6_final,A1_STAGE=$(stage) A1_REPORT=$(abspath $(BUILD))/a1_slack_$(stage).txt \
		$(call layout_script,flow/a1_slack.tcl,a1_slack_$(stage)) > /dev/null$(newline))
	cat $(BUILD)/a1_slack_3_place.txt <(tail -n +2 $(BUILD)/a1_slack_6_final.txt) > $(BUILD)/a1_slack.txt
	cat $(BUILD)/a1_slack.txt
	! grep -q FAIL $(BUILD)/a1_slack_6_final.txt

# The same report of the final layout against a reserve of 1,000 ps, which
# no net of the respin has, must fail.
a1-slack-bad: $(if $(REPORT_ONLY),,gds)
	A1_STAGE=6_final A1_REPORT=$(abspath $(BUILD))/a1_slack_bad.txt A1_SLACK_MIN=1000 \
		$(call layout_script,flow/a1_slack.tcl,a1_slack_bad) > /dev/null
	grep -q '^6_final  force-miss .* FAIL$$' $(BUILD)/a1_slack_bad.txt
	@echo "Failed as expected: $$(grep -m1 force-miss $(BUILD)/a1_slack_bad.txt)"

# Failing setup endpoints of the final layout by path group at the slow
# corner, on the slow view's parasitics: make path-groups CLK_PERIOD=1000
PATHS_SPEF ?= $(abspath $(VIEWS))/vtu_slow.spef
path-groups:
	PATHS_ODB=$(abspath $(RESULTS))/6_final.odb PATHS_SPEF=$(PATHS_SPEF) \
	PATHS_REPORT=$(abspath $(BUILD))/path_groups.txt \
		$(call layout_script,flow/path_groups.tcl,path_groups) > /dev/null

# Clock insertion delay and skew at each corner, one session a corner, on
# the views' parasitics
CLOCK_CORNERS = slow typical fast
clock-report: $(if $(REPORT_ONLY),,views)
	$(foreach corner,$(CLOCK_CORNERS),CLOCK_CORNER=$(corner) CLOCK_SPEF=$(abspath $(VIEWS))/vtu_$(corner).spef \
		CLOCK_REPORT=$(abspath $(BUILD))/clock_report_$(corner).txt \
		$(call layout_script,flow/clock_report.tcl,clock_report_$(corner)) > /dev/null$(newline))
	cat $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/clock_report_$(corner).txt) > $(BUILD)/clock_report.txt
	cat $(BUILD)/clock_report.txt

# Power and static IR drop per rail from the sign-off runs of both
# steppings, with what the chip grid above M8 may add
SIGNOFF_RUNS ?= build/signoff/vtu build/signoff/vtu_a1
supply-report:
	python3 scripts/supply_figures.py $(SIGNOFF_RUNS) --out $(BUILD)/supply_report.txt

# A run without the IR drop of VSS must fail.
supply-report-case:
	@mkdir -p $(BUILD)
	@$(call expect_failure,python3 scripts/supply_figures.py tests/cases/supply_missing_vss,\
		$(BUILD)/supply_report_case.log,no item ir:drop/VSS)

# make picture DEF=...: a picture of a layout (the placed one by default);
# PICTURE_RESOLUTION is in um a pixel, and PICTURE_LAYERS the routing and
# cut layers drawn, empty for all. The pictures in doc/ take the defaults:
# 0.3 um a pixel, the macros and the wiring on M1 and M2 alone.
DEF ?= $(BUILD)/placed.def
PICTURE_RESOLUTION ?= 0.3
PICTURE_LAYERS ?= M1 V1 M2
PICTURE_FILE ?= $(basename $(DEF)).png
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef \
	fakeregfile_32x46.lef)
picture:
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(DEF) PICTURE_FILE=$(PICTURE_FILE) \
	PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_LAYERS="$(PICTURE_LAYERS)" openroad -no_init -exit flow/picture.tcl > $(basename $(DEF))_picture.log 2>&1

# The floorplan of the final layout, at one scale for every level: macro
# rows, pins by interface and the standard-cell rows
FLOORPLAN_DEF     ?= $(BUILD)/final/vtu.def
FLOORPLAN_PICTURE ?= doc/floorplan$(if $(DERIVATIVE),_$(DERIVATIVE)).png
floorplan-picture: gds
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(FLOORPLAN_DEF) --out $(FLOORPLAN_PICTURE) \
		--lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_128x64.lef fakeregfile_128x64.lef fakeregfile_32x46.lef)

# make eco ECO_PATCH=eco/NAME.tcl: a metal-only change on the final layout
eco: gds
	ECO_PATCH=$(abspath $(ECO_PATCH)) $(call layout_script,flow/eco.tcl,7_eco)

# ---------------------------------------------------------------------------
# Own checks, testbench, sign-off, CI and the respin
# ---------------------------------------------------------------------------

include scripts/checks.mk
include scripts/memory.mk
include scripts/force_miss.mk
include scripts/rf.mk
include ci.mk
-include eco/a1.mk
include scripts/reports.mk
