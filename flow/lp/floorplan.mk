# ---------------------------------------------------------------------------
# floorplan.mk    Low-power version: A0's pins and starting utilization
# ---------------------------------------------------------------------------

# A0's pins, each where the A0 layout has it, so that the version takes
# A0's place in the chip; the pin placer is then left out.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_a0.tcl

# The starting utilization that A0's frozen core gives for this netlist
# (52.7%): the floorplan prints the core that it would derive, and the
# floorplan check holds the placed design to it.
export CORE_UTILIZATION_FREE = 53
