# ---------------------------------------------------------------------------
# cts.mk    Compact derivative: clock tree and wire estimates
# ---------------------------------------------------------------------------

# LVT buffers cut the insertion delay, and with it the derated gap that
# the ports' hold checks take between the mean arrival and each flop.
export CTS_BUF_LIST       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# SRAM clock pins with the flops that feed them, not a buffer stage after
export SRAM_CLOCK_ALIGN   = 1

# From the tree on, wires are estimated from the extraction rules, so that
# the repairs after the tree and after global routing pad and size for
# the wires that sign-off extracts.
export ESTIMATE_RULES_TCL = $(PROJECT_ROOT)/tools/estimate_rules.tcl
