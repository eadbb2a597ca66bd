# ==============================================================================
# static_nets.tcl : buffer trees of scan_en and the resets, tie cells
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] static_trees.tcl]

set_thread_count $thread_count
load_stage scan_stitch

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Placement leaves these nets as long chains of buffers. Each is regrown from
# its sinks' places, and its buffers and nets are kept from later repair,
# which would string them again. Legalization follows repair in the next
# stage.
set roots [static_roots]
set aims {}
dict for {name root} $roots {
    if {$name in $reset_ports} {
        rebuild_tree $name $root $static_reset_reach_um
        dict set aims $name $static_reset_slew_ns
    } else {
        rebuild_tree $name $root Inf
        dict set aims $name $static_slew_ns
    }
}
size_tree_cells $aims

create_ndr -name $static_wide_rule {*}$static_wide_ndr
foreach name $reset_ports {
    widen_tree $name $static_wide_rule $static_wide_um
}
dict for {name root} $roots {
    hold_tree $name $root
}

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------
# Tie cells are not held. Repair then merges, splits and moves them by its
# own limits of pins and wire, and has put no buffer behind them through to
# the routed design.
rebuild_ties

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set faults [tie_faults]
dict for {name root} $roots {
    lappend faults {*}[tree_faults $name $root]
}
if {[llength $faults]} {
    error "static_nets: [join $faults {; }]"
}

save_stage static_nets
