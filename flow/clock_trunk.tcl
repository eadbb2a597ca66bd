# ==============================================================================
# clock_trunk.tcl : buffered clock trunks from port to sink centroid
# ==============================================================================

# ------------------------------------------------------------------------------
# Cells and places
# ------------------------------------------------------------------------------
# Largest buffer of the libraries, by area
proc trunk_buffer_cell {} {
    set best ""
    set best_area 0.0
    foreach cell [get_lib_cells -quiet */*] {
        if {![get_property $cell is_buffer]} continue
        set area [get_property $cell area]
        if {$area > $best_area} {
            set best [get_name $cell]
            set best_area $area
        }
    }
    if {$best eq ""} {
        error "clock_trunk: no buffer in the libraries"
    }
    return $best
}

proc sink_centroid {clock} {
    set sum_x 0.0
    set sum_y 0.0
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
        error "clock_trunk: no sink on $clock"
    }
    foreach pin $pins {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
    }
    list [dbu_to_um [expr {$sum_x / [llength $pins]}]] [dbu_to_um [expr {$sum_y / [llength $pins]}]]
}

# Macro boxes grown by the halo, in microns
proc macro_keepouts {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[dbu_to_um [$box xMin]] - $::macro_halo_um}] \
                            [expr {[dbu_to_um [$box yMin]] - $::macro_halo_um}] \
                            [expr {[dbu_to_um [$box xMax]] + $::macro_halo_um}] \
                            [expr {[dbu_to_um [$box yMax]] + $::macro_halo_um}]]
    }
    return $boxes
}

proc segment_hits {from to box} {
    lassign $from x1 y1
    lassign $to x2 y2
    lassign $box lx ly ux uy
    expr {max($x1, $x2) > $lx && min($x1, $x2) < $ux && max($y1, $y2) > $ly && min($y1, $y2) < $uy}
}

proc path_length {path} {
    set length 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

# Shortest clear path of the two L shapes and of the north-first shape that
# passes beside the macros in its way. Over a macro the router has no room on
# Metal4 and goes round, so the trunk is planned round it instead.
proc trunk_path {start end} {
    lassign $start start_x start_y
    lassign $end end_x end_y
    set boxes [macro_keepouts]
    set candidates [list \
        [list $start [list $start_x $end_y] $end] \
        [list $start [list $end_x $start_y] $end]]
    set blocking {}
    foreach box $boxes {
        if {[segment_hits $start [list $start_x $end_y] $box]} {
            lappend blocking $box
        }
    }
    if {[llength $blocking]} {
        set west [tcl::mathfunc::min {*}[lmap box $blocking { lindex $box 0 }]]
        set east [tcl::mathfunc::max {*}[lmap box $blocking { lindex $box 2 }]]
        foreach side [list [expr {$west - $::clock_trunk_inset_um}] [expr {$east + $::clock_trunk_inset_um}]] {
            lappend candidates [list $start [list $side $start_y] [list $side $end_y] $end]
        }
    }
    set best ""
    foreach path $candidates {
        set clear 1
        foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
            foreach box $boxes {
                if {[segment_hits $from $to $box]} {
                    set clear 0
                }
            }
        }
        if {$clear && ($best eq "" || [path_length $path] < [path_length $best])} {
            set best $path
        }
    }
    if {$best eq ""} {
        error "clock_trunk: no path clear of the macros from $start to $end"
    }
    return $best
}

# Buffer places at equal steps along the path, the first at the port
proc trunk_points {clock target stage_um} {
    set box [[[ord::get_db_block] findBTerm $clock] getBBox]
    set start [list [dbu_to_um [$box xCenter]] [expr {[dbu_to_um [$box yMax]] + $::clock_trunk_inset_um}]]
    set path [trunk_path $start $target]
    set length [path_length $path]
    set stages [expr {max(1, int(ceil($length / $stage_um)))}]
    set points {}
    for {set index 0} {$index <= $stages} {incr index} {
        set along [expr {$length * $index / $stages}]
        foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
            set leg [path_length [list $from $to]]
            if {$along <= $leg + 1e-6} {
                set share [expr {$leg > 0 ? $along / $leg : 0.0}]
                lappend points [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                                     [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
                break
            }
            set along [expr {$along - $leg}]
        }
    }
    return $points
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# Each buffer takes over every load of the net before it, so the last one
# drives all sinks of the clock and its net is the tap. The nets between the
# buffers get the wide rule, and buffers and nets are held against repair.
proc build_clock_trunk {clock cell stage_um} {
    set buffers {}
    foreach point [trunk_points $clock [sink_centroid $clock] $stage_um] {
        set net [get_nets -of_objects [get_ports $clock]]
        if {[llength $buffers]} {
            set net [get_nets -of_objects [get_pins -of_objects [lindex $buffers end] -filter "direction == output"]]
        }
        lappend buffers [insert_buffer -buffer_cell $cell -net $net -location $point \
            -buffer_name ${clock}_trunk -net_name ${clock}_trunk]
    }
    set nets [lmap buffer $buffers { get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"] }]
    set tap [lindex $nets end]
    set inner [lrange $nets 0 end-1]

    set_dont_touch $buffers
    if {[llength $inner]} {
        set_dont_touch $inner
        foreach trunk_net $inner {
            assign_ndr -ndr $::clock_trunk_rule -net [get_full_name $trunk_net]
        }
    }
    foreach buffer $buffers {
        set box [[sta::sta_to_db_inst $buffer] getBBox]
        puts [format "clock_trunk: %s %s at %.1f %.1f um" $clock [get_full_name $buffer] \
            [dbu_to_um [$box xCenter]] [dbu_to_um [$box yCenter]]]
    }
    return $tap
}
