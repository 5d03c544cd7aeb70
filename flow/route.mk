# ---------------------------------------------------------------------------
# route.mk    Routing settings
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_hold.tcl
