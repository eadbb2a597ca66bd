# ==============================================================================
# picture.tcl : small picture of the placed layout
# ==============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen. The environment names the
# DEF and the picture.

source [file join [file dirname [info script]] common.tcl]

read_layout_views
read_def $::env(LAYOUT_DEF)

# Supply straps and wires would hide the cells
set hidden {}
foreach option {Layers/TopMetal1 Layers/Metal5 Layers/Metal4 Nets/Power Nets/Ground Misc/Instances/names} {
    lappend hidden -display_option [list $option false]
}
save_image -resolution $picture_um_per_pixel {*}$hidden $::env(LAYOUT_PICTURE)
