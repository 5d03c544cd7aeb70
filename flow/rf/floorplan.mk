# ---------------------------------------------------------------------------
# floorplan.mk    Register-file version: macros and utilization
# ---------------------------------------------------------------------------

SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# A0's outline and pins stand in flow/floorplan.mk. The specification's
# starting utilization for this version is 51%; A0's core gives 50.7% with
# this netlist.
export CORE_UTILIZATION_FREE = 51

# Both banks sit around the lookup and segment check logic, with the read
# data of both rows at the foot of their pin columns, facing the core.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/rf/floorplan_macros.tcl
export MACRO_ORIENTS       = R0 MY MX R180
export RF_BANK_CENTER     ?= 0.6
export RF_READ_FACING     ?= core

# The core grid's M5 strap pattern (pdn.tcl): its pitch, and the middle of a
# VDD and VSS strap pair from the core's west edge
export RF_STRAP_PITCH  = 5.4
export RF_STRAP_MIDDLE = 0.456
