# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
load_stage scan_swap

# Room around extrinsic_scale for a later change
set capped [cap_density $spare_pattern $spare_density_pct]
puts "global_place: $capped cells held at $spare_density_pct% density"

global_placement -timing_driven -density $place_density

# Anchored registers onto the centroid of the cells they serve
foreach {pattern target} $placement_anchors {
    set sum_x 0.0
    set sum_y 0.0
    set targets [find_instances $target]
    foreach inst $targets {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
    }
    set moved [find_instances $pattern]
    if {![llength $targets] || ![llength $moved]} {
        error "global_place: no cell matches $pattern or $target"
    }
    foreach inst $moved {
        set box [$inst getBBox]
        $inst setLocation [expr {round($sum_x / [llength $targets] - [$box getDX] / 2.0)}] \
            [expr {round($sum_y / [llength $targets] - [$box getDY] / 2.0)}]
    }
    puts [format "global_place: %d cells of %s moved onto the centroid of %s, %.1f %.1f um" [llength $moved] \
        $pattern $target [dbu_to_um [expr {round($sum_x / [llength $targets])}]] \
        [dbu_to_um [expr {round($sum_y / [llength $targets])}]]]
}

save_stage global_place
