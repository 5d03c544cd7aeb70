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
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
