# ==============================================================================
# cts.tcl : trunks, root gates, clock trees and repair
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

set_thread_count $thread_count
load_corner_stage detail_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------
# The tree builder starts below each trunk's last buffer and balances the
# whole clock from there. The trunk is shared by every sink pair, so OCV does
# not act on it.
# The base keeps the tree builder's tree (run R007), so the list of trunk
# clocks is empty there.
set taps {}
if {[llength $clock_trunk_clocks]} {
    create_ndr -name $clock_trunk_rule {*}$clock_trunk_ndr
    set trunk_cell [trunk_buffer_cell]
    foreach clock $clock_trunk_clocks {
        set tap [$block findNet [get_full_name [build_clock_trunk $clock $trunk_cell $clock_trunk_stage_um]]]
        dict set taps [$tap getName] [list [[$tap getFirstOutput] getInst] $clock]
    }
}

# ------------------------------------------------------------------------------
# Root clock gates
# ------------------------------------------------------------------------------
# A gate on a trunk starts at the trunk's end, any other at the centroid of
# its unit's cells. The tree builder moves each gate toward its flops either
# way, but the start at the trunk's end gave the smaller routed leaf spread,
# because the flops of a unit can lie far from its centroid (the combiner's
# span two thirds of the core).
foreach unit $root_gate_units {
    set gate [lindex [find_instances "$unit.$root_gate_name"] 0]
    if {$gate eq ""} {
        error "cts: no root clock gate in $unit"
    }
    set clock_net [[[$gate findITerm CLK] getNet] getName]
    if {[dict exists $taps $clock_net]} {
        lassign [dict get $taps $clock_net] driver clock
        lassign [$driver getLocation] x y
        set place "end of the $clock trunk"
    } else {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [find_instances "$unit.*"] {
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [$box xCenter]}]
            set sum_y [expr {$sum_y + [$box yCenter]}]
            incr count
        }
        set x [expr {round($sum_x / $count)}]
        set y [expr {round($sum_y / $count)}]
        set place "centroid of $count cells"
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "cts: %s at %.1f %.1f um, %s" [$gate getName] [dbu_to_um $x] [dbu_to_um $y] $place]
}
detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_fanout {*}[run_hook clock_tree_options]

# ------------------------------------------------------------------------------
# axil_clk against clk
# ------------------------------------------------------------------------------
# Paths cross between the two domains, but each tree is balanced alone and the
# smaller axil_clk tree comes out far earlier. Buffers at its root close the
# gap of the mean arrivals at the slow corner to under half a buffer.
proc mean_arrival {clock} {
    set sum 0.0
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

read_clocked_timing_setup
estimate_parasitics -placement
set port [$block findBTerm axil_clk]
set port_box [$port getBBox]
set location [list [dbu_to_um [$port_box xCenter]] [dbu_to_um [expr {[$port_box yMax] + [um_to_dbu 20.0]}]]]
set gap [expr {[mean_arrival clk] - [mean_arrival axil_clk]}]
set added 0
set step 0.0
while {$gap > $step / 2} {
    insert_buffer -buffer_cell $clock_delay_cell -net [get_nets -of_objects [get_ports axil_clk]] \
        -location $location -buffer_name axil_clk_delay -net_name axil_clk_delay
    estimate_parasitics -placement
    set next [expr {[mean_arrival clk] - [mean_arrival axil_clk]}]
    set step [expr {$gap - $next}]
    set gap $next
    incr added
    if {$step <= 0.0} {
        error "cts: a buffer at the root of axil_clk did not delay it"
    }
}
puts [format "cts: %d buffers at the root of axil_clk, mean arrival %.3f ns after clk" $added [expr {-$gap}]]

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns

detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
