# ---------------------------------------------------------------------------
# picture.tcl    Layout picture from a DEF
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets and the physical-only cells hide the logic at this scale.
set options {}
foreach control {Nets/Power Nets/Ground "Instances/Physical/*" "Misc/Instances/names"} {
    lappend options -display_option [list $control false]
}

# At a few tenths of a um a pixel the upper routing layers cover the whole
# core, and hide the macros and where the cells stand. Only the layers that
# PICTURE_LAYERS names are drawn; an empty list draws them all.
if {[llength $::env(PICTURE_LAYERS)]} {
    set drawn 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        if {[$layer getName] in $::env(PICTURE_LAYERS)} {
            incr drawn
        } else {
            lappend options -display_option [list "Layers/[$layer getName]" false]
        }
    }
    if {$drawn != [llength $::env(PICTURE_LAYERS)]} {
        error "PICTURE_LAYERS names a layer that the technology does not have: $::env(PICTURE_LAYERS)"
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
