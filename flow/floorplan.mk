# ---------------------------------------------------------------------------
# floorplan.mk    Floorplan, macro, pin, tap and grid settings
# ---------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/floorplan.tcl
export CORE_UTILIZATION_FREE = 52
export CORE_ASPECT           = 2.5
export CORE_MARGIN           = 1.08
export FROZEN_CORE           = 262.224 105.03
export IO_CONSTRAINTS        = $(FLOW_SCRIPTS)/pins.tcl
export PIN_BAND_LOW          = 0.30
export PIN_BAND_HIGH         = 0.70
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export RESET_SYNC_LIST       = $(RESULTS_DIR)/reset_sync_instances.txt

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_CHANNEL       = 8
export MACRO_PAIR_GAP      = 1.08
export MACRO_POCKET_MIN    = 14
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.54

export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL     = $(FLOW_SCRIPTS)/pdn.tcl

# Every level keeps the pins of release 1.0's A0 layout in their order along
# each edge, scaled to its own edges and placed after the tracks are made;
# the pin placer is then left out, since a new netlist would move them.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_scaled.tcl
