# ---------------------------------------------------------------------------
# finish.mk    Fill, final report and GDS settings
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_pre.tcl
