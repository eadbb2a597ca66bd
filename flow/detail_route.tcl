# ==============================================================================
# detail_route.tcl : detailed routing and filler cells
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set_thread_count $thread_count
load_corner_stage global_route
read_clocked_timing_setup

set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set_route_adjustments
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------
# Plain fill only, because IHP's decap cells break rule M1.b
filler_placement $filler_cells
global_connect
check_placement

save_stage detail_route
