# ==============================================================================
# pnr_hooks.tcl : laypnr commands called from the layout stages
# ==============================================================================

# Tracks in step with the rows after the die's corner moved
proc hook_after_tracks {} {
    align_tracks
}

# The tree builder spends skew on timing unless a limit bounds it. Its own
# slew aim of 84 ps at the slow corner deepens the tree, and every level adds
# to the unshared branches that OCV acts on.
proc hook_clock_tree_options {} {
    list -max_skew $::clock_tree_max_skew_ns -max_slew $::clock_slew_aim_ns
}

# Opens, dead ends and rings of the routed wires, by metal alone
proc hook_count_opens {} {
    check_wiring
}

# Trials of the clock balance: a buffer that overshoots is taken back with
# its wires and parasitics
proc hook_trial_begin {} {
    begin_trial
}
proc hook_trial_undo {} {
    end_trial -undo
}
proc hook_trial_keep {} {
    end_trial -keep
}

# Estimates that foretell the extraction from its rules, also after the
# kit's wire values are read again
proc hook_estimate_rules {} {
    set_extraction_rules_file -flow $::extraction_rules
}
