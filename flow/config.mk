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

# The 1 GHz grade may also use SLVT (the specification's implementation
# plan of the grade). RVT stays first, so flops, ties, fill and taps are RVT.
ifeq ($(GRADE),1ghz)
export ASAP7_USE_VT    = RVT LVT SLVT
endif
export CORNER          = WC
export CORNERS         = slow fast

SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

export ADDITIONAL_LEFS  = $(SRAM_LEFS)
export ADDITIONAL_LIBS  = $(SRAM_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# The platform bars every scan flop and every fractional drive, and it sets
# the list after this file, so the list is overridden here. Scan flops stay
# free for sizing, since they replace the plain flops after synthesis. The
# HB delay cells stay barred as buffers and are freed for hold repair alone
# (cts_post.tcl).
FRACTIONAL_CELLS = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                   INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7*
export DELAY_CELLS = HB*xp67_ASAP7*
override export DONT_USE_CELLS = $(FRACTIONAL_CELLS) $(DELAY_CELLS) SDFL* ICG*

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

# A derivative's own settings come after A0's, one file a stage.
ifneq ($(DERIVATIVE),)
include $(wildcard $(foreach stage,floorplan place cts route,$(FLOW_SCRIPTS)/$(DERIVATIVE)/$(stage).mk))
endif
