# ---------------------------------------------------------------------------
# cts.mk    Register-file version: tree and macro clock gates
# ---------------------------------------------------------------------------

# The low-power version's tree: LVT buffers, macro clock pins level with
# their flops, and wires estimated from the extraction rules.
export CTS_BUF_LIST       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SRAM_CLOCK_ALIGN   = 1
export ESTIMATE_RULES_TCL = $(PROJECT_ROOT)/tools/estimate_rules.tcl

# Each gate drives one macro clock pin beside it, so it takes a leaf
# buffer's drive.
export SRAM_CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_L
export SRAM_CLOCK_CLIMB       = 3
