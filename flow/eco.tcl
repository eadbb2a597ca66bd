# ==============================================================================
# eco.tcl : timing repair on the extracted routed design
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set_thread_count $thread_count
load_corner_stage detail_route
read_clocked_timing_setup

set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Each corner reads the extraction with its own spread of capacitance, as the
# final checks do.
proc read_extraction {} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/eco.spef
    dict for {corner factor} $::corner_capacitance {
        scaled_spef $::build_dir/eco.spef $::build_dir/eco_$corner.spef $factor
        read_spef -corner $corner $::build_dir/eco_$corner.spef
    }
    file delete $::build_dir/eco.spef
}

read_extraction

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/eco_hold_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
clock_balance clk $clock_touch_spread_ns $clock_touch_macro_ns $clock_touch_limit {}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin_ns
repair_timing -hold -hold_margin $eco_hold_margin_ns
detailed_placement
check_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

# ------------------------------------------------------------------------------
# Setup and hold on the extraction
# ------------------------------------------------------------------------------
# The touch-up's buffers and the repair's new wires were timed on estimates. On
# the 1.2 base the extraction then left two macro inputs 0.03 ns short of
# hold, and on the 1.5 base, after the touch-ups, one SRAM read bit
# 0.10 ns short of setup behind a buf_1 on 0.29 pF. Where the extraction
# leaves either, both are repaired once more on it.
proc repair_on_extraction {when} {
    global eco_setup_margin_ns eco_hold_margin_ns report_dir bottom_layer top_layer
    read_extraction
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "eco: setup %.3f ns and hold %.3f ns on the extraction %s" $setup $hold $when]
    if {$setup >= 0.0 && $hold >= 0.0} {
        return
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin_ns
    repair_timing -hold -hold_margin $eco_hold_margin_ns
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1
}

repair_on_extraction "after the first route"

# ------------------------------------------------------------------------------
# Second touch-up and clock slew on the extraction
# ------------------------------------------------------------------------------
# The touch-up's buffers are timed without their wires, and the router moves
# the clock wires around them, so the extraction after routing can leave
# registers early again (0.285 ns of spread on the first 1.3 base, and the
# second pass on the 1.5 base left 0.297 ns). Each pass is followed by a new
# extraction, up to clock_touch_passes passes. A leaf that the tree builder drew across a spread store
# entry can also leave a far register's clock edge slower than the tree's
# aim (0.159 ns at the slow corner and 154 ps at the typical corner, over
# sign-off's 150 ps, on the first 1.3 base). A leaf buffer smaller than the
# largest of its kind is sized up, which makes its registers earlier. On
# the 1.4 base a buffer in series made them the latest of the tree (3.078
# ns of insertion with OCV). Registers on a leaf that is already at the
# largest size get a buffer of their own at their centroid. Hold is
# repaired behind both.
for {set pass 1} {1} {incr pass} {
    read_extraction
    lassign [balance_bounds [balance_tree clk]] register_min register_max
    puts [format "eco: clk registers from %.3f to %.3f ns on the extraction, pass %d" $register_min $register_max $pass]
    set slow_sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $clock_slew_aim_ns} {
            dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    puts "eco: [llength [concat {*}[dict values $slow_sinks]]] register clock pins over $clock_slew_aim_ns ns of slew"
    if {$register_max - $register_min <= $clock_touch_spread_ns && ![dict size $slow_sinks]} {
        break
    }
    if {$pass > $clock_touch_passes} {
        puts "eco: the clk tree still spreads after $clock_touch_passes passes"
        break
    }
    global_route -start_incremental
    if {$register_max - $register_min > $clock_touch_spread_ns} {
        clock_balance clk $clock_touch_spread_ns $clock_touch_macro_ns $clock_touch_limit {} $clock_touch_route_ns
    }
    set resized 0
    dict for {net pins} $slow_sinks {
        set driver [lindex [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction==output"]] 0]
        set master [get_property $driver ref_name]
        if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] && $size < 16} {
            set larger ${family}_[expr {max(4, 2 * $size)}]
            replace_cell $driver $larger
            incr resized
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
            set sum_x [expr {$sum_x + [$box xCenter]}]
            set sum_y [expr {$sum_y + [$box yCenter]}]
        }
        set location [list [dbu_to_um [expr {round($sum_x / [llength $pins])}]] \
            [dbu_to_um [expr {round($sum_y / [llength $pins])}]]]
        insert_buffer -buffer_cell $clock_balance_cell -load_pins $pins -location $location \
            -buffer_name clock_slew -net_name clock_slew
    }
    puts "eco: $resized leaf drivers sized up for clock slew"
    repair_timing -hold -hold_margin $eco_hold_margin_ns
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1
}
repair_on_extraction "after the touch-ups"

filler_placement $filler_cells
global_connect
check_placement

save_stage eco
foreach corner [dict keys $corner_capacitance] {
    file delete $build_dir/eco_$corner.spef
}
