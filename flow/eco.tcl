# ---------------------------------------------------------------------------
# eco.tcl    Metal-only change on the final layout
# ---------------------------------------------------------------------------

# ECO_PATCH names a script that rewires spare cells and tie nets with odb
# calls only: no cell is added, moved or resized, fill included, and the
# clock tree stays. It lists every net whose pins it changed in ::eco_nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    lappend placed [list $inst [$inst getLocation] [$inst getMaster]]
}

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

global_route -start_incremental

set ::eco_nets {}
source $::env(ECO_PATCH)

# The base layers stay: every cell keeps its place and master.
foreach entry $placed {
    lassign $entry inst location master
    if {[$inst getLocation] ne $location || [$inst getMaster] ne $master} {
        error "the patch moved or changed [$inst getName]"
    }
}
if {[llength [$block getInsts]] != [llength $placed]} {
    error "the patch added or removed cells"
}

# ---------------------------------------------------------------------------
# Routes of the changed nets
# ---------------------------------------------------------------------------

foreach name $::eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

global_connect
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
