# ==============================================================================
# corners.tcl : slow and fast corners for stages after placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

proc read_corner_libraries {} {
    define_corners {*}[dict keys $::corner_suffix]
    read_liberty -corner slow $::slow_liberty
    read_liberty -corner fast $::fast_liberty
    dict for {corner suffix} $::corner_suffix {
        foreach master $::macro_masters {
            read_liberty -corner $corner [macro_view $master lib $suffix]
        }
    }
}

proc load_corner_stage {name} {
    read_corner_libraries
    read_db $::build_dir/$name.odb
    read_timing_setup
    set_dont_use $::layout_dont_use
}

# Propagated clocks and port budgets that follow the tree
proc read_clocked_timing_setup {} {
    set ::clock_tree_built 1
    read_timing_setup
}

proc set_route_adjustments {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    dict for {layer share} $::route_adjustment {
        set_global_routing_layer_adjustment $layer $share
    }
}

# The extraction rules are nominal. A corner's copy scales every capacitance
# through the unit in the header and leaves the rest of the file as it is.
proc scaled_spef {source target factor} {
    set in [open $source r]
    set out [open $target w]
    set head [read $in 65536]
    if {[regsub {\*C_UNIT 1 PF} $head "*C_UNIT $factor PF" head] != 1} {
        error "no capacitance unit of 1 PF in the head of $source"
    }
    puts -nonewline $out $head
    fcopy $in $out
    close $in
    close $out
}
