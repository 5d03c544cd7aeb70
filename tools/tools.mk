# ---------------------------------------------------------------------------
# tools.mk    How each step invokes its tool
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LAYPNR  := $(shell command -v laypnr)
GATESYN := $(shell command -v gatesyn)
EQCHECK := $(shell command -v eqcheck)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,OUT_DIR): netlist OUT_DIR/vtu.v with its reports
SYNTH_VT ?= R L
SYNTH_DONT_USE ?=
SYNTH_MACROS ?=
SYNTH_SCRIPT ?= tools/synth.tcl
synthesize = THREADS=$(THREADS) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_MACROS='$(SYNTH_MACROS)' $(GATESYN) $(SYNTH_SCRIPT) $(1) $(LANES) \
	$(FILE_LIST) constraints/func.sdc $(SYNTH_VT) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The stock flow's make steps, run without their date checks; the
# project's Makefile decides what is out of date.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(LAYOUT_DIR)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS) \
	SKIP_REPORT_METRICS=1 $(LAYOUT_OVERRIDES)

# $(call layout_step,STEPS)
layout_step = $(LAYOUT_MAKE) $(addprefix do-,$(1))

# $(call layout_script,SCRIPT,LOG): a script on the flow's variables
layout_script = $(LAYOUT_MAKE) RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) run

# $(call write_def,ODB,DEF)
write_def = ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) \
	$(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(basename $(2)).log 2>&1

# $(call write_verilog,ODB,NETLIST)
write_verilog = ODB_FILE=$(abspath $(1)) VERILOG_FILE=$(abspath $(2)) \
	$(LAYPNR) -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(basename $(2)).log 2>&1

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQCHECK_LIBS = $(foreach vt,$(SYNTH_VT),$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib \
	$(foreach macro,$(SYNTH_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# $(call equivalence,ODB,STAGES,WORK_DIR): the netlist of a database against
# the RTL. The checker takes no path through a link and no input in its own
# folder, so it runs in the real folder with its inputs one level down. Scan
# is held off, and with two clocks the check of pulses on clocks is left out.
# The netlist must agree whatever an X of the RTL holds; findings.txt beside
# the reference names each X.
EQCHECK_BUDGET ?= 300
equivalence = \
	work=$$(realpath -m $(3)) && rm -rf $$work && mkdir -p $$work/golden $$work/candidate && \
	$(GATESYN) ref --top vtu -G LANES=$(LANES) $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $$work/golden/findings.txt \
		-o $$work/golden/vtu.v $(RTL_FILES) > $$work/golden/ref.log 2>&1 && \
	ODB_FILE=$(abspath $(1)) VERILOG_FILE=$$work/candidate/vtu.v \
		$(LAYPNR) -exit flow/equivalence_netlist.tcl > $$work/candidate/netlist.log 2>&1 && \
	cp -r $(abspath $(2)) $$work/stages && \
	{ echo "input_paths:"; \
	  echo "  - ['golden/vtu.v', 'golden/vtu.v.boxes']"; \
	  echo "  - ['candidate/vtu.v', 'golden/vtu.v.boxes']"; \
	  echo "verilog_design1_top: 'vtu'"; \
	  echo "verilog_design2_top: 'vtu'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQCHECK_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'axi_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, axi_rst_n: 0}"; \
	  echo "reset_cycles: 6"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$work/job.yaml && \
	cd $$work && $(EQCHECK) --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,
