# ---------------------------------------------------------------------------
# checks.mk    Scan shift, reset from X, base layer and view checks
# ---------------------------------------------------------------------------

include tools/checks_sim.mk

FLOW_HOME     ?= /opt/orfs/flow
PYTHON_EXE    ?= python3
FILE_LIST     ?= rtl/files.f
CHECKS_DIR    ?= build/checks
CHECK_THREADS ?= 4
SIM_THREADS    = $(CHECK_THREADS)

CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
NETLIST_MODELS = $(CELL_MODELS) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS   = $(sort $(wildcard models/*.sv))

.PHONY: check-scan check-scan-sample check-scan-broken check-xprop check-xprop-bad \
        check-layers check-layers-bad check-views check-views-a1 check-views-grade check-views-bad views-models-report \
        lp-copies lp-copies-bad rf-copies rf-copies-bad write-checksums check-checksums check-checksums-bad \
        readme-levels readme-levels-bad

# $(call expect_failure,COMMAND,LOG,PATTERN): COMMAND must fail with a line
# that matches PATTERN
expect_failure = \
	if $(1) > $(2) 2>&1; then cat $(2); echo "$(2): expected a failure, but the check passed"; exit 1; fi; \
	cat $(2); \
	grep -q -E '$(3)' $(2) || { echo "$(2): failed, but with no line like '$(3)'"; exit 1; }; \
	echo "Failed as expected: $$(grep -m1 -E '$(3)' $(2))"

comma := ,

need_models = test -n "$(CELL_MODELS)" || { echo "No cell models in $(CELL_MODEL_DIR)"; exit 1; }

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

SCAN_CHECK = python3 scripts/scan_shift.py --cells $(NETLIST_MODELS) --models $(MACRO_MODELS) \
	--testbench tests/scan/scan_shift_tb.sv --simulator '$(SIM_FOUR_STATE)'

# The sample has two chains: one in the core domain, and one with core flops
# ahead of the AXI domain's, as the design's chains are.
SCAN_SAMPLE_SHAPE = --chains 2 --domains 'clk:0 clk+axi_clk:1'
SCAN_BROKEN       = $(CHECKS_DIR)/scan-broken
SCAN_BROKEN_FROM  = $(or $(NETLIST),$(SCAN_BROKEN)/sample.v)
SCAN_BROKEN_SHAPE = $(if $(NETLIST),,$(SCAN_SAMPLE_SHAPE))
# The last chain's domains asked for in the wrong order
SCAN_SWAPPED_SHAPE = $(if $(NETLIST),--domains 'clk:0-15 axi_clk+clk:16',--chains 2 --domains 'clk:0 axi_clk+clk:1')

check-scan:
	@test -n "$(NETLIST)" || { echo "check-scan: give the netlist as NETLIST=FILE"; exit 1; }
	@$(need_models)
	$(SCAN_CHECK) --netlist $(NETLIST) --out $(CHECKS_DIR)/scan

check-scan-sample:
	@$(need_models)
	python3 tests/scan/sample_netlist.py $(CHECKS_DIR)/scan-sample/vtu.v
	$(SCAN_CHECK) --netlist $(CHECKS_DIR)/scan-sample/vtu.v $(SCAN_SAMPLE_SHAPE) \
		--out $(CHECKS_DIR)/scan-sample

# Two broken copies of NETLIST, or of the sample: the first SI connection
# cut, which the trace must find, and the first SE pin tied low, which only
# the shift shows. Last, the intact netlist against the last chain's clock
# domains in the wrong order, which the trace must find.
check-scan-broken:
	@$(need_models)
	rm -rf $(SCAN_BROKEN) && mkdir -p $(SCAN_BROKEN)
	$(if $(NETLIST),,python3 tests/scan/sample_netlist.py $(SCAN_BROKEN)/sample.v)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_BROKEN_FROM) > $(SCAN_BROKEN)/cut_si.v
	sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(SCAN_BROKEN_FROM) > $(SCAN_BROKEN)/tied_se.v
	@for copy in cut_si tied_se; do \
		if cmp -s $(SCAN_BROKEN_FROM) $(SCAN_BROKEN)/$$copy.v; then \
			echo "$$copy: the netlist has no such pin to break"; exit 1; \
		fi; \
	done
	@$(call expect_failure,$(SCAN_CHECK) --netlist $(SCAN_BROKEN)/cut_si.v $(SCAN_BROKEN_SHAPE) \
		--out $(SCAN_BROKEN)/cut_si,$(SCAN_BROKEN)/cut_si.log,^Trace: chain [0-9]+: SI of .* tied to constant)
	@$(call expect_failure,$(SCAN_CHECK) --netlist $(SCAN_BROKEN)/tied_se.v $(SCAN_BROKEN_SHAPE) \
		--out $(SCAN_BROKEN)/tied_se,$(SCAN_BROKEN)/tied_se.log,^Simulation: exit [1-9][0-9]*$(comma) testbench verdict FAIL)
	@$(call expect_failure,$(SCAN_CHECK) --netlist $(SCAN_BROKEN_FROM) $(SCAN_SWAPPED_SHAPE) \
		--out $(SCAN_BROKEN)/swapped,$(SCAN_BROKEN)/swapped.log,^Trace: chain [0-9]+: clocked by clk then axi_clk$(comma) expected axi_clk then clk)

# ---------------------------------------------------------------------------
# Reset from X
# ---------------------------------------------------------------------------

XPROP_CHECK = python3 tests/xprop/run_xprop.py --models $(MACRO_MODELS) \
	--testbench tests/xprop/vtu_xprop_tb.sv --simulator '$(SIM_FOUR_STATE)'
XPROP_BAD   = $(CHECKS_DIR)/xprop-bad

check-xprop:
	@$(need_models)
	$(XPROP_CHECK) --files $(FILE_LIST) --cells $(CELL_MODELS) --out $(CHECKS_DIR)/xprop/rtl
	$(if $(NETLIST),$(XPROP_CHECK) --netlist $(NETLIST) --cells $(NETLIST_MODELS) \
		--out $(CHECKS_DIR)/xprop/netlist)

# The AXI slave without the reset of read_ready
check-xprop-bad:
	@$(need_models)
	rm -rf $(XPROP_BAD) && mkdir -p $(XPROP_BAD)
	sed '/^ *read_ready *<= *1.b0;/d' rtl/vtu_axi_slave.sv > $(XPROP_BAD)/vtu_axi_slave.sv
	@if cmp -s rtl/vtu_axi_slave.sv $(XPROP_BAD)/vtu_axi_slave.sv; then \
		echo "rtl/vtu_axi_slave.sv: no reset of read_ready to remove"; exit 1; \
	fi
	@$(call expect_failure,$(XPROP_CHECK) --files $(FILE_LIST) --cells $(CELL_MODELS) \
		--replace rtl/vtu_axi_slave.sv=$(XPROP_BAD)/vtu_axi_slave.sv --out $(XPROP_BAD)/run,\
		$(XPROP_BAD)/run.log,^unknown axi_arready)

# ---------------------------------------------------------------------------
# Low-power RTL copies
# ---------------------------------------------------------------------------

RTL_COPIES_BAD = $(CHECKS_DIR)/rtl-copies-bad

lp-copies:
	python3 scripts/rtl_copies.py check

# A fix to A0's file that its copy lacks, and a change to a copy that the
# patch does not list, must each fail.
lp-copies-bad:
	rm -rf $(RTL_COPIES_BAD) && mkdir -p $(RTL_COPIES_BAD)/a0_fix $(RTL_COPIES_BAD)/unlisted
	cp -r rtl $(RTL_COPIES_BAD)/a0_fix/ && cp -r rtl $(RTL_COPIES_BAD)/unlisted/
	sed -i 's/^endmodule$$/endmodule \/\/ fixed/' $(RTL_COPIES_BAD)/a0_fix/rtl/vtu_queue.sv
	sed -i 's/^endmodule$$/endmodule \/\/ changed/' $(RTL_COPIES_BAD)/unlisted/rtl/lp/vtu.sv
	@$(call expect_failure,python3 scripts/rtl_copies.py check --root $(RTL_COPIES_BAD)/a0_fix,\
		$(RTL_COPIES_BAD)/a0_fix.log,^FAIL: rtl/lp/vtu_queue.sv: differs from rtl/vtu_queue.sv)
	@$(call expect_failure,python3 scripts/rtl_copies.py check --root $(RTL_COPIES_BAD)/unlisted,\
		$(RTL_COPIES_BAD)/unlisted.log,^FAIL: rtl/lp/vtu.sv: differs from rtl/vtu.sv)

# ---------------------------------------------------------------------------
# Register-file RTL copy
# ---------------------------------------------------------------------------

# The register-file version takes the low-power version's file list with
# its own page-TLB memory wrapper in place of that version's.
RF_FILE_LIST_FROM_LP = { sed 's|^rtl/lp/vtu_ram_128x64[.]sv$$|rtl/rf/vtu_ram_128x64.sv|' $(1)/rtl/lp/files.f \
	| diff - $(1)/rtl/rf/files.f && echo "pass: rtl/rf/files.f = rtl/lp/files.f with the register-file wrapper"; }

rf-copies:
	python3 scripts/rtl_copies.py --copies rtl/rf check
	@$(call RF_FILE_LIST_FROM_LP,.)

# A fix to A0's wrapper that the copy lacks, and a file of the low-power
# list that the register-file list leaves out, must each fail.
rf-copies-bad:
	rm -rf $(RTL_COPIES_BAD)-rf && mkdir -p $(RTL_COPIES_BAD)-rf/a0_fix $(RTL_COPIES_BAD)-rf/list
	cp -r rtl $(RTL_COPIES_BAD)-rf/a0_fix/ && cp -r rtl $(RTL_COPIES_BAD)-rf/list/
	sed -i 's/^endmodule$$/endmodule \/\/ fixed/' $(RTL_COPIES_BAD)-rf/a0_fix/rtl/vtu_ram_128x64.sv
	sed -i '/vtu_queue/d' $(RTL_COPIES_BAD)-rf/list/rtl/rf/files.f
	@$(call expect_failure,python3 scripts/rtl_copies.py --copies rtl/rf check --root $(RTL_COPIES_BAD)-rf/a0_fix,\
		$(RTL_COPIES_BAD)-rf/a0_fix.log,^FAIL: rtl/rf/vtu_ram_128x64.sv: (differs from|the listed changes do not apply to) rtl/vtu_ram_128x64.sv)
	@$(call expect_failure,$(call RF_FILE_LIST_FROM_LP,$(RTL_COPIES_BAD)-rf/list),\
		$(RTL_COPIES_BAD)-rf/list.log,^< rtl/lp/vtu_queue.sv)

# ---------------------------------------------------------------------------
# Release checksums
# ---------------------------------------------------------------------------

RELEASE_CHECKSUMS = runs/release_checksums.txt
CHECKSUM_LEVELS   = vtu=build/vtu vtu_a1=build/vtu_a1 vtu_1ghz=build/vtu_1ghz \
                    vtu_compact=build/vtu_compact vtu_lp=build/vtu_lp vtu_lp_a1=build/vtu_lp_a1 \
                    vtu_rf=build/vtu_rf
CHECKSUMS_BAD     = $(CHECKS_DIR)/checksums-bad

write-checksums:
	python3 scripts/release_checksums.py write $(RELEASE_CHECKSUMS) $(CHECKSUM_LEVELS)

check-checksums:
	python3 scripts/release_checksums.py check $(RELEASE_CHECKSUMS) $(CHECKSUM_LEVELS)

# A0 against a table with one digit of its DEF's checksum changed, and a
# GDS cut short, must each fail.
check-checksums-bad:
	rm -rf $(CHECKSUMS_BAD) && mkdir -p $(CHECKSUMS_BAD)/short/final $(CHECKSUMS_BAD)/short/views
	awk '$$1 == "vtu" && $$2 == "def" { $$3 = (substr($$3, 1, 1) == "0" ? "1" : "0") substr($$3, 2) } { print }' \
		$(RELEASE_CHECKSUMS) > $(CHECKSUMS_BAD)/table.txt
	cp build/vtu/final/vtu.def $(CHECKSUMS_BAD)/short/final/
	cp build/vtu/views/vtu.v $(CHECKSUMS_BAD)/short/views/
	head -c 100000 build/vtu/final/vtu.gds > $(CHECKSUMS_BAD)/short/final/vtu.gds
	@$(call expect_failure,python3 scripts/release_checksums.py check $(CHECKSUMS_BAD)/table.txt vtu=build/vtu,\
		$(CHECKSUMS_BAD)/table.log,^FAIL: vtu def: [0-9a-f]+$(comma) recorded)
	@$(call expect_failure,python3 scripts/release_checksums.py check $(RELEASE_CHECKSUMS) vtu=$(CHECKSUMS_BAD)/short,\
		$(CHECKSUMS_BAD)/short.log,^FAIL: .*vtu.gds: record of [0-9]+ bytes at byte [0-9]+ runs past the end)

# ---------------------------------------------------------------------------
# Base layers
# ---------------------------------------------------------------------------

LAYERS_TIMEOUT   = 900
LAYERS_CHECK     = timeout $(LAYERS_TIMEOUT) $(PYTHON_EXE) scripts/compare_layers.py \
	--threads $(CHECK_THREADS)
LAYERS_BAD       = $(CHECKS_DIR)/layers-bad
LAYERS_M1_DIFF   = ^Differing layers below V1: 1 of [0-9]+ [(]19/0[^0-9]
LAYERS_GATE_DIFF = ^Differing layers below V1: 1 of [0-9]+ [(]7/0[^0-9]

check-layers:
	@test -n "$(A)" -a -n "$(B)" || { echo "check-layers: give A=FIRST.gds B=SECOND.gds"; exit 1; }
	mkdir -p $(CHECKS_DIR)/layers
	$(LAYERS_CHECK) $(A) $(B) --top $(or $(TOP),vtu) --report $(CHECKS_DIR)/layers/report.txt

# A metal change alone must pass. An extra M1 rectangle at the top or a
# gate changed inside a cell must fail.
check-layers-bad:
	rm -rf $(LAYERS_BAD)
	$(PYTHON_EXE) tests/cases/layer_pair.py $(LAYERS_BAD)
	$(LAYERS_CHECK) $(LAYERS_BAD)/a0.gds $(LAYERS_BAD)/a1_metal.gds --top vtu
	@$(call expect_failure,$(LAYERS_CHECK) $(LAYERS_BAD)/a0.gds $(LAYERS_BAD)/a1_m1.gds --top vtu,\
		$(LAYERS_BAD)/a1_m1.log,$(LAYERS_M1_DIFF))
	@$(call expect_failure,$(LAYERS_CHECK) $(LAYERS_BAD)/a0.gds $(LAYERS_BAD)/a1_cell.gds --top vtu,\
		$(LAYERS_BAD)/a1_cell.log,$(LAYERS_GATE_DIFF))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Port environment and tolerances in ps and fF, as section 7 of the
# Quillwort-VTU integration notes derives them
VIEWS_CHECK       = python3 scripts/check_views.py
VIEWS_CORNERS     = slow typical fast
VIEWS_SLEW        = 20
VIEWS_LOAD        = 5
VIEWS_OPTIMISTIC  = 3
VIEWS_PESSIMISTIC = 15
VIEWS_TOLERANCE   = 3
VIEWS_CELL_LEFS   = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
VIEWS_WORK       ?= $(CHECKS_DIR)/views/$(notdir $(patsubst %/views,%,$(abspath $(VIEWS))))
VIEWS_A1_WORK    ?= $(CHECKS_DIR)/views-a1
VIEWS_BAD         = $(CHECKS_DIR)/views-bad

# Each session runs the layout tool on the flow's settings in a layout folder
# of the check's own, so the build's layout is never touched.
need_layout = test -n "$(LAYOUT_MAKE)" || { echo "$@: run it from the project's Makefile"; exit 1; }
views_make  = $(patsubst WORK_HOME=%,WORK_HOME=$(abspath $(1))/layout,\
	$(patsubst NUM_CORES=%,NUM_CORES=$(CHECK_THREADS),$(LAYOUT_MAKE)))

# $(call views_session,VIEWS,WORK,SESSION[,CORNER]): a failed session leaves
# no result, which the report names
views_session = VIEWS_DIR=$(abspath $(1)) VIEWS_WORK=$(abspath $(2)) VIEWS_SESSION=$(3) VIEWS_CORNER=$(4) \
	VIEWS_SLEW=$(VIEWS_SLEW) VIEWS_LOAD=$(VIEWS_LOAD) $(call views_make,$(2)) \
	RUN_SCRIPT=$(abspath scripts/check_views.tcl) RUN_LOG_NAME_STEM=$(3)$(if $(4),_$(4)) run \
	> $(2)/$(3)$(if $(4),_$(4)).log 2>&1 || echo "$(3) $(4): the session failed"

# $(call views_check,VIEWS,WORK): the LEF, then each corner's model and
# netlist, one session each
views_check = ( rm -rf $(2) && mkdir -p $(2) && date +%s > $(2)/started && \
	{ $(VIEWS_CHECK) prepare --views $(1) --work $(2) || true; } && \
	$(call views_session,$(1),$(2),lef) ; \
	$(foreach corner,$(VIEWS_CORNERS),$(call views_session,$(1),$(2),model,$(corner)) ; \
		$(call views_session,$(1),$(2),netlist,$(corner)) ;) \
	$(VIEWS_CHECK) report --views $(1) --work $(2) --report $(2)/report.txt --slew $(VIEWS_SLEW) \
		--load $(VIEWS_LOAD) --optimistic $(VIEWS_OPTIMISTIC) --pessimistic $(VIEWS_PESSIMISTIC) )

# $(call views_compare,A0_VIEWS,A1_VIEWS,WORK[,OPTIONS])
views_compare = ( rm -rf $(3) && mkdir -p $(3)/a0 $(3)/a1 && date +%s > $(3)/started && \
	{ $(VIEWS_CHECK) prepare --views $(1) --work $(3)/a0 || true; } && \
	{ $(VIEWS_CHECK) prepare --views $(2) --work $(3)/a1 || true; } && \
	$(call views_session,$(1),$(3)/a0,lef) ; \
	$(call views_session,$(2),$(3)/a1,lef) ; \
	$(VIEWS_CHECK) compare --a0 $(1) --a1 $(2) --work $(3) --report $(3)/report.txt \
		--tolerance $(VIEWS_TOLERANCE) --cell-lefs $(VIEWS_CELL_LEFS) $(4) )

# VIEWS is the build's own A0 views unless given.
check-views:
	@test -n "$(VIEWS)" || { echo "check-views: give the views folder as VIEWS=DIR"; exit 1; }
	@$(need_layout)
	$(call views_check,$(VIEWS),$(VIEWS_WORK))

check-views-a1:
	@test -n "$(A0_VIEWS)" -a -n "$(A1_VIEWS)" || { echo "check-views-a1: give A0_VIEWS=DIR A1_VIEWS=DIR"; exit 1; }
	@$(need_layout)
	$(call views_compare,$(A0_VIEWS),$(A1_VIEWS),$(VIEWS_A1_WORK))

# The speed grade's or the low-power version's abstract against A0's: the
# same size, pins and obstructions, so that either fits the same place in
# the chip
VIEWS_LABEL      ?= 1GHz
VIEWS_GRADE_WORK ?= $(CHECKS_DIR)/views-$(VIEWS_LABEL)
check-views-grade:
	@test -n "$(A0_VIEWS)" -a -n "$(GRADE_VIEWS)" || { echo "check-views-grade: give A0_VIEWS=DIR GRADE_VIEWS=DIR"; exit 1; }
	@$(need_layout)
	$(call views_compare,$(A0_VIEWS),$(GRADE_VIEWS),$(VIEWS_GRADE_WORK),--label $(VIEWS_LABEL) --abstract-only)

# The register-file version's models against the low-power version's:
# every arc that differs by more than the tolerance is listed. Arcs may
# differ, since the layouts differ, so the target fails only when the
# comparison gives no Liberty section.
VIEWS_MODELS_WORK ?= $(CHECKS_DIR)/views-models-$(VIEWS_LABEL)
views-models-report:
	@test -n "$(A0_VIEWS)" -a -n "$(GRADE_VIEWS)" || { echo "views-models-report: give A0_VIEWS=DIR GRADE_VIEWS=DIR"; exit 1; }
	@$(need_layout)
	$(call views_compare,$(A0_VIEWS),$(GRADE_VIEWS),$(VIEWS_MODELS_WORK),--label $(VIEWS_LABEL) --models-only) || true
	@grep -q '^Liberty:' $(VIEWS_MODELS_WORK)/report.txt || { echo "$(VIEWS_MODELS_WORK)/report.txt: no Liberty section"; exit 1; }
	@echo "Arcs beyond the tolerance: $$(grep -c '^FAIL: Liberty' $(VIEWS_MODELS_WORK)/report.txt)"

# A copy of good views with a west pin moved east in the LEF, one setup arc
# of the slow model 50 ps later (45 to 55 ps against the netlist, whose
# own difference is a few ps) and one input of a logic cell moved to
# another net. The stepping check and the comparison with the good views
# must both fail on them.
VIEWS_BAD_EDGE    = ^FAIL: LEF: pin desc_base_va\[0\] on east edge, planned west$$
VIEWS_BAD_ARC     = ^FAIL: timing slow: seg_ready setup (rise|fall) to clk: .* (4[5-9]|5[0-5])[.][0-9]+ ps pessimistic$$
VIEWS_BAD_MOVED   = ^FAIL: LEF A1: pin desc_base_va\[0\] moved
VIEWS_BAD_TABLE   = ^FAIL: Liberty A1 slow: seg_ready setup_rising late (rise|fall)_constraint to clk differs by 50[.]00
VIEWS_BAD_NETLIST = ^FAIL: netlist A1: .* which no spare drives$$
VIEWS_BAD_GRADE   = ^FAIL: LEF 1GHz: pin desc_base_va\[0\] moved

check-views-bad:
	@test -n "$(VIEWS)" || { echo "check-views-bad: give good views as VIEWS=DIR"; exit 1; }
	@$(need_layout)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	python3 tests/cases/views_bad.py $(VIEWS) $(VIEWS_BAD)/views
	@$(call expect_failure,$(call views_check,$(VIEWS_BAD)/views,$(VIEWS_BAD)/check),\
		$(VIEWS_BAD)/check.log,$(VIEWS_BAD_EDGE))
	@grep -q -E '$(VIEWS_BAD_ARC)' $(VIEWS_BAD)/check.log || { echo "no line like '$(VIEWS_BAD_ARC)'"; exit 1; }
	@$(call expect_failure,$(call views_compare,$(VIEWS),$(VIEWS_BAD)/views,$(VIEWS_BAD)/compare),\
		$(VIEWS_BAD)/compare.log,$(VIEWS_BAD_NETLIST))
	@for pattern in '$(VIEWS_BAD_MOVED)' '$(VIEWS_BAD_TABLE)'; do \
		grep -q -E "$$pattern" $(VIEWS_BAD)/compare.log || { echo "no line like '$$pattern'"; exit 1; }; \
	done
	@$(call expect_failure,$(call views_compare,$(VIEWS),$(VIEWS_BAD)/views,$(VIEWS_BAD)/grade,--label 1GHz --abstract-only),\
		$(VIEWS_BAD)/grade.log,$(VIEWS_BAD_GRADE))

# ---------------------------------------------------------------------------
# Probe of one timing-model arc
# ---------------------------------------------------------------------------

# The model's setup arcs of PROBE_PORT at several port slews (the same slew
# on the clock), against the routed netlist at the same slews, with and
# without the output-to-output cell arcs on the netlist's worst path; then
# every port's setup and clock-to-output time with all such arcs of the
# block enabled and disabled. An investigation, not a check: it reports
# figures and fails only when a session gives none.
PROBE_PORT   ?= trim_ready
PROBE_CLOCK  ?= clk
PROBE_CORNER ?= fast
PROBE_SLEWS  ?= 0 10 20 40 80
PROBE_WORK   ?= $(CHECKS_DIR)/views-probe/$(notdir $(patsubst %/views,%,$(abspath $(VIEWS))))
.PHONY: views-arc-probe
views-arc-probe:
	@test -n "$(VIEWS)" || { echo "views-arc-probe: give the views folder as VIEWS=DIR"; exit 1; }
	@$(need_layout)
	rm -rf $(PROBE_WORK) && mkdir -p $(PROBE_WORK)
	$(VIEWS_CHECK) prepare --views $(VIEWS) --work $(PROBE_WORK)
	$(foreach slew,$(PROBE_SLEWS),mkdir -p $(PROBE_WORK)/s$(slew) && cp $(PROBE_WORK)/top.v $(PROBE_WORK)/s$(slew)/ && \
		VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_WORK=$(abspath $(PROBE_WORK))/s$(slew) VIEWS_SESSION=model \
		VIEWS_CORNER=$(PROBE_CORNER) VIEWS_SLEW=$(slew) VIEWS_LOAD=$(VIEWS_LOAD) $(call views_make,$(PROBE_WORK)) \
		RUN_SCRIPT=$(abspath scripts/check_views.tcl) RUN_LOG_NAME_STEM=model_s$(slew) run \
		> $(PROBE_WORK)/s$(slew)/model.log 2>&1 $(newline))
	VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_WORK=$(abspath $(PROBE_WORK)) VIEWS_SESSION=netlist \
		VIEWS_CORNER=$(PROBE_CORNER) VIEWS_SLEW=$(VIEWS_SLEW) VIEWS_LOAD=$(VIEWS_LOAD) $(call views_make,$(PROBE_WORK)) \
		RUN_SCRIPT=$(abspath scripts/check_views.tcl) RUN_LOG_NAME_STEM=netlist run > $(PROBE_WORK)/netlist.log 2>&1
	VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_WORK=$(abspath $(PROBE_WORK)) VIEWS_CORNER=$(PROBE_CORNER) VIEWS_SLEW=$(VIEWS_SLEW) \
		PROBE_PORT=$(PROBE_PORT) PROBE_CLOCK=$(PROBE_CLOCK) PROBE_SLEWS="$(PROBE_SLEWS)" $(call views_make,$(PROBE_WORK)) \
		RUN_SCRIPT=$(abspath scripts/model_arc_probe.tcl) RUN_LOG_NAME_STEM=probe run > $(PROBE_WORK)/probe.log 2>&1
	python3 scripts/model_arc_probe.py --work $(PROBE_WORK) --corner $(PROBE_CORNER) --port $(PROBE_PORT) \
		--clock $(PROBE_CLOCK) --slews $(PROBE_SLEWS) --report $(PROBE_WORK)/report.txt

# ---------------------------------------------------------------------------
# The README's table of levels
# ---------------------------------------------------------------------------

# Each level's setup, hold, power and synthesized cells on the README must
# be its row of runs/signoff.csv, rounded as shown, each with its run.
readme-levels:
	python3 scripts/readme_levels.py --readme README.md --record runs/signoff.csv

# A table with one setup slack changed must fail.
readme-levels-bad:
	@mkdir -p $(BUILD)
	@$(call expect_failure,python3 scripts/readme_levels.py --readme tests/cases/readme_levels_bad.md \
		--record runs/signoff.csv,$(BUILD)/readme_levels_bad.log,FAIL: vtu_rf: Setup 27.4 against)
