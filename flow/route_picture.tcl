# ==============================================================================
# route_picture.tcl : small picture of the routed layout
# ==============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen. The environment names the
# DEF and the picture.

source [file join [file dirname [info script]] common.tcl]

read_layout_views
read_def $::env(LAYOUT_DEF)

# The supply grid would hide the signal wires
set hidden {}
foreach option {Layers/TopMetal1 Layers/Metal1 Nets/Power Nets/Ground Misc/Instances/names} {
    lappend hidden -display_option [list $option false]
}
save_image -resolution $route_picture_um_per_pixel {*}$hidden $::env(LAYOUT_PICTURE)
