# ---------------------------------------------------------------------------
# cts.mk    Clock tree settings
# ---------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R

# The 1 GHz grade builds its tree of SLVT buffers: a lower insertion delay,
# and so less of the 5% derate on the launch and capture branches.
ifeq ($(GRADE),1ghz)
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL

# Each SRAM clock buffer hangs at most 40 um from its driver, with relay
# buffers between where the nearest leaf parent lies further.
export SRAM_RELAY_MAX         = 40
endif

# Sparse sinks, such as the flops of the ungated clock along the west edge,
# otherwise share leaves up to 80 um across, whose clock pins see 100 ps of
# slew at the typical corner against the specification's 60.
export CTS_CLUSTER_DIAMETER   = 25
export SETUP_SLACK_MARGIN     = 0

# Hold is repaired with 5 ps beyond the constraints' 8 ps of uncertainty.
# Flat timing of a block in its top reads hold 4 to 6 ps worse than the
# block alone; more margin only pads ends that meet.
export HOLD_SLACK_MARGIN      = 5
