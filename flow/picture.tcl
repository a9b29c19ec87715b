# ==============================================================================
# picture.tcl        picture of a stage's layout from its DEF
# ==============================================================================

source flow/config.tcl

foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and the signal layers, without the supply mesh above them
set hidden {Layers/M8 Layers/M9 Layers/V7 Layers/V8 Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
