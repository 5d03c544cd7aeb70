# ---------------------------------------------------------------------------
# route.mk    Routing settings
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_hold.tcl

# The 1 GHz grade repairs hold on the extracted wires to 6 ps beyond the
# uncertainty, where A0 keeps 1 ps.
ifeq ($(GRADE),1ghz)
export ROUTED_HOLD_MARGIN    = 6
endif
