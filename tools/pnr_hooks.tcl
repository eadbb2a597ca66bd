# ==============================================================================
# pnr_hooks.tcl : laypnr commands called from the layout stages
# ==============================================================================

# Tracks in step with the rows after the die's corner moved
proc hook_after_tracks {} {
    align_tracks
}

# scan_en is held by case analysis in the flow's constraints, so the plain
# repair leaves its fan-out of every scan flop and clock gate unbuffered.
proc hook_after_repair_design {} {
    repair_design -case_ports
}
