# ==============================================================================
# cts.tcl : root gates, clock trees and repair
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set_thread_count $thread_count
load_corner_stage detail_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Root clock gates
# ------------------------------------------------------------------------------
# Each gate starts at the centroid of its unit's cells, and the tree builder
# moves it toward its flops from there.
foreach unit $root_gate_units {
    set gate [lindex [find_instances "$unit.$root_gate_name"] 0]
    if {$gate eq ""} {
        error "cts: no root clock gate in $unit"
    }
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
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "cts: %s at %.1f %.1f um, centroid of %d cells" [$gate getName] [dbu_to_um $x] [dbu_to_um $y] $count]
}

# ------------------------------------------------------------------------------
# Nested clock gates
# ------------------------------------------------------------------------------
# A gate below a root gate starts at the centroid of the clock pins that it
# drives, so that its leaves are short and alike and the tree builder need
# not balance a long gated branch against the free ones.
set nested 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_master} continue
    if {[string match "*.$root_gate_name" [$gate getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
    }
    if {$count == 0} continue
    set master [$gate getMaster]
    $gate setLocation [expr {round($sum_x / $count - [$master getWidth] / 2)}] \
        [expr {round($sum_y / $count - [$master getHeight] / 2)}]
    $gate setPlacementStatus PLACED
    incr nested
}
puts "cts: $nested nested clock gates at the centroid of their sinks"
detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_fanout -buf_list $clock_tree_cells \
    {*}[run_hook clock_tree_options]

# ------------------------------------------------------------------------------
# clk trunk
# ------------------------------------------------------------------------------
# The builder sizes the trunk from the clk pin for its wires alone. On the
# 1.5 base it drove it with four inv_4 in a row, 0.6 ns that every register
# shares. Each tree cell of clk that drives one tree cell and nothing else
# is a repeater of that shared path, and is sized to the largest of its
# kind. Sizing every cell above the unit gates as well cost 1.4 mW of clock
# power on the 1.5 base and unbalanced the small units' branches.
set trunk {}
set net [[$block findBTerm clk] getNet]
while {1} {
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] ni $clock_tree_cells} break
    set output [[$inst getFirstOutput] getNet]
    set next [lmap iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $next] != 1 || [[[[lindex $next 0] getInst] getMaster] getName] ni $clock_tree_cells} break
    lappend trunk $inst
    set net $output
}
set resized 0
foreach inst $trunk {
    regexp {^(sg13g2_(?:buf|inv))_\d+$} [[$inst getMaster] getName] -> family
    if {[[$inst getMaster] getName] ne "${family}_16"} {
        replace_cell [$inst getName] ${family}_16
        incr resized
    }
}
puts "cts: $resized of [llength $trunk] trunk cells of clk sized up"
detailed_placement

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
# Clocked spare fields
# ------------------------------------------------------------------------------
# The flops of a clocked field join the tree of their register's gate once
# the tree is built, so that the tree builder sees the same sinks as without
# them, and a later change that takes them leaves the tree as it is. Each
# flop takes the nearest leaf of that gate with room, or a copy of the
# nearest leaf buffer whose input has room, and its clock tie is removed.
source [file join [file dirname [info script]] eco_checks.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]
set eco_stage cts
set fanout_limit $clock_fanout
set touched {}
dict for {field pattern} $spare_field_clocks {
    set register [lindex [find_instances $pattern] 0]
    if {$register eq ""} {
        error "cts: no register $pattern for field $field"
    }
    set tree [tree_leaves [pin_net $register CLK]]
    set copies 0
    foreach flop [find_instances "spare_${field}_*_flop_*"] {
        set place [center $flop]
        if {[catch {nearest_with_room $tree $place} leaf]} {
            set best ""
            foreach net $tree {
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set driver [$iterm getInst]
                    if {[load_count [[$driver getFirstInput] getNet]] >= $fanout_limit} continue
                    set gap [distance [center $driver] $place]
                    if {$best eq "" || $gap < $best_gap} {
                        set best $driver
                        set best_gap $gap
                    }
                }
            }
            if {$best eq ""} {
                error "cts: no leaf buffer of [$register getName]'s tree has room at its input"
            }
            set copy [odb::dbInst_create $block [$best getMaster] clkbuf_${field}_field_leaf_[incr copies]]
            $copy setLocation {*}[$best getLocation]
            $copy setPlacementStatus PLACED
            [$copy getFirstInput] connect [[$best getFirstInput] getNet]
            set leaf [odb::dbNet_create $block clknet_${field}_field_leaf_$copies]
            $leaf setSigType CLOCK
            [$copy getFirstOutput] connect $leaf
            lappend tree $leaf
        }
        set tie_net [pin_net $flop CLK]
        set tie [lindex [lmap iterm [$tie_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            $iterm getInst
        }] 0]
        $tie_net setDoNotTouch 0
        $tie setDoNotTouch 0
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $leaf
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "cts: field $field clocked from the tree of [$register getName], $copies leaf buffers copied"
}

# Estimates from the extraction rules follow the routed wires more closely
# than the kit's wire values, so repair reads them where the tools offer them
run_hook estimate_rules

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
