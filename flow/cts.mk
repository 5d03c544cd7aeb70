# ---------------------------------------------------------------------------
# cts.mk    Clock tree settings
# ---------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
