# ---------------------------------------------------------------------------
# scan_domain_order.mk    Settings of the scan domain order case
# ---------------------------------------------------------------------------

export CORE_UTILIZATION_FREE = 52
export CORE_ASPECT           = 2.5
export MACRO_CHANNEL         = 8
export MACRO_ROWS_HALO_X     = 0.5
export MACRO_ROWS_HALO_Y     = 0.54
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export SCAN_CHAIN_MAX        = 820
