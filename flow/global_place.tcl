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

save_stage global_place
