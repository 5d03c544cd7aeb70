# ---------------------------------------------------------------------------
# cts.mk    Low-power version: clock tree and SRAM clock gates
# ---------------------------------------------------------------------------

# The compact derivative's tree: LVT buffers, SRAM clock pins level with
# their flops, and wires estimated from the extraction rules.
export CTS_BUF_LIST       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SRAM_CLOCK_ALIGN   = 1
export ESTIMATE_RULES_TCL = $(PROJECT_ROOT)/tools/estimate_rules.tcl

# Each SRAM clock gate stands at its pin behind the SRAM clock buffer and
# drives the pin, so it gets the drive of a leaf buffer. The gate adds some
# 25 ps at SS to the buffer's delay, which one more net of climb takes
# back.
export SRAM_CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_L
export SRAM_CLOCK_CLIMB       = 3
