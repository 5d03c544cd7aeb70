# ---------------------------------------------------------------------------
# global_route_post.tcl    Slew repair after the hold cells of global routing
# ---------------------------------------------------------------------------

# Hold repair puts its delay cells next to the driver. Where the net then
# runs far, as the write data shared by two page TLB ways does, the weak
# cell's slew passes the library's 320 ps at the slow corner. Such nets are
# repaired again and rerouted. A second hold repair is left out: it would
# pad several hundred ends that meet, for the one or two that the sizing
# moves by a picosecond.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
