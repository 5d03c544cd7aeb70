# ---------------------------------------------------------------------------
# place.mk    Placement, spare cell and scan settings
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/place_repair.tcl

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/after_first_placement.tcl
export SPARE_CELLS = SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
                     INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_TIE          = TIELOx1_ASAP7_75t_R L
export SPARE_SHARE        = 0.032
export SPARE_PITCH        = 12
export SPARE_CLUSTER_SETS = 3
export SPARE_CLUSTERS     = seg_former.*trim range_tlb.*port[^[:alnum:]]*0 range_tlb.*port[^[:alnum:]]*1
export SCAN_CHAIN_MAX     = 820
