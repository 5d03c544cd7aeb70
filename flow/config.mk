# ---------------------------------------------------------------------------
# config.mk    Layout flow settings for vtu
# ---------------------------------------------------------------------------

export DESIGN_NAME     = vtu
export DESIGN_NICKNAME = vtu
export PLATFORM        = asap7

export FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
export PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast

SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

export ADDITIONAL_LEFS  = $(SRAM_LEFS)
export ADDITIONAL_LIBS  = $(SRAM_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

export SDC_FILE     = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC     = $(PROJECT_ROOT)/constraints/func.sdc
export SCAN_EN_FREE = 1

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

include $(FLOW_SCRIPTS)/floorplan.mk
include $(FLOW_SCRIPTS)/place.mk
include $(FLOW_SCRIPTS)/cts.mk
include $(FLOW_SCRIPTS)/route.mk
include $(FLOW_SCRIPTS)/finish.mk
