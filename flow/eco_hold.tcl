# ==============================================================================
# eco_hold.tcl : frequency-loop hold threshold patched into the routed design
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_checks.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]

set eco_stage eco_hold

set_thread_count $thread_count
load_corner_stage start
read_clocked_timing_setup

set block [ord::get_db_block]
set db    [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

# The Liberty's fanout limit binds every net, and the tree's setting holds it
set fanout_limit $clock_fanout

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
set start_cells [start_cells]
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
    }
}

read_extraction eco_hold
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_before  [expr {[sta::worst_slack_cmd min] * 1e9}]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
set added   {}
set touched {}

proc add_cell {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco_hold: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::added $inst
    return $inst
}

# Each input of a table's cells joins a copy of its net with room
proc build_cells {prefix cells ports} {
    lassign [copy_cells $prefix $cells $ports net_with_room] insts nets
    lappend ::added {*}$insts
    lappend ::touched {*}$nets
}

# The edits form one session of the global router
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch cells
# ------------------------------------------------------------------------------
# Both cones are mapped by synthesis with the flow's libraries and cell
# restrictions (eco/eco2/cones.sv), and their cells come as Tcl tables.
if {![info exists ::env(ECO_CONE_TABLES)] || ![file exists $::env(ECO_CONE_TABLES)]} {
    error "eco_hold: no cone tables (ECO_CONE_TABLES)"
}
source $::env(ECO_CONE_TABLES)
foreach table {threshold_cells hold_cells} {
    if {![info exists $table] || [llength [set $table]] == 0} {
        error "eco_hold: the cone tables hold no $table"
    }
}

# ------------------------------------------------------------------------------
# Threshold flops
# ------------------------------------------------------------------------------
# Each flop carries the name that synthesis gives the field, so that the
# netlist checks pair it with the changed RTL's register.
set field_registers [lmap name {
    kp_shift[0] kp_shift[1] kp_shift[2] kp_shift[3]
    ki_shift[0] ki_shift[1] ki_shift[2] ki_shift[3]
    avg_shift[0] avg_shift[1] avg_shift[2] avg_shift[3]
} { register u_register_file.$name }]

set sum_x 0.0
set sum_y 0.0
foreach flop $field_registers {
    lassign [center $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set field_center [list [expr {round($sum_x / [llength $field_registers])}] [expr {round($sum_y / [llength $field_registers])}]]

set flop_master [dict get $scan_twin sg13g2_dfrbpq_1]
set thresholds {}
set threshold_nets {}
for {set bit 0} {$bit < 10} {incr bit} {
    set flop [add_cell $flop_master [format {u_register_file.hold_threshold\[%d\]$_DFFE_PP0P_} $bit]]
    set net [odb::dbNet_create $block [format {u_register_file.hold_threshold\[%d\]} $bit]]
    attach $flop Q $net
    lappend thresholds $flop
    lappend threshold_nets $net
}

# ------------------------------------------------------------------------------
# Register file
# ------------------------------------------------------------------------------
# Writes merge bytes 1 and 2 of the data into the field, and reads of
# LOOP_CONTROL OR it into read data bits [21:12], which read zero there in
# the base.
set ports {}
foreach name {write_ready_before write_address_valid write_data_valid read_ready_before read_address_valid} {
    dict set ports $name [pin_net [register u_register_file.$name] Q]
}
dict set ports write_strobe\[0\] [pin_net [register u_register_file.write_strobe\[1\]] Q]
dict set ports write_strobe\[1\] [pin_net [register u_register_file.write_strobe\[2\]] Q]
for {set bit 0} {$bit < 10} {incr bit} {
    set word_bit [expr {$bit + 2}]
    set data_bit [expr {$bit + 12}]
    dict set ports write_address\[$bit\] [pin_net [register u_register_file.write_address\[$word_bit\]] Q]
    dict set ports read_address\[$bit\]  [pin_net [register u_register_file.read_address\[$word_bit\]] Q]
    dict set ports write_data\[$bit\]    [pin_net [register u_register_file.write_data\[$data_bit\]] Q]
    dict set ports threshold\[$bit\]     [lindex $threshold_nets $bit]

    set flop [lindex $thresholds $bit]
    set net [odb::dbNet_create $block [format {u_register_file.hold_threshold_next\[%d\]} $bit]]
    attach $flop D $net
    dict set ports threshold_next\[$bit\] $net

    set read_flop [register u_register_file.s_axil_rdata\[$data_bit\]]
    dict set ports read_data\[$bit\] [split_input $read_flop D [format {u_register_file.read_data_next\[%d\]} $bit]]
    dict set ports read_data_next\[$bit\] [pin_net $read_flop D]
}
build_cells u_register_file.hold_threshold_ $threshold_cells $ports

# ------------------------------------------------------------------------------
# Frequency loop
# ------------------------------------------------------------------------------
# The hold selects the stored F ahead of the register that takes F'. The
# slot's CORRELATION is formed again from the CORDIC's x, since the D pins of
# the correlation flops wait for the load enable.
set ports {}
dict set ports finish_error [pin_net [register u_frequency_loop.finish_error] Q]
dict set ports first        [pin_net [register u_frequency_loop.cordic_info\[32\]] Q]
for {set bit 5} {$bit < 19} {incr bit} {
    dict set ports cordic_x\[$bit\] [pin_net [register u_frequency_loop.cordic_x\[$bit\]] Q]
}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set ports threshold\[$bit\] [lindex $threshold_nets $bit]
}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [register u_frequency_loop.finish_frequency\[$bit\]]
    dict set ports frequency_stored\[$bit\] [pin_net [register u_frequency_loop.cordic_info\[$bit\]] Q]
    dict set ports frequency_sum\[$bit\] [split_input $flop D [format {u_frequency_loop.frequency_held\[%d\]} $bit]]
    dict set ports frequency\[$bit\] [pin_net $flop D]
}
build_cells u_frequency_loop.frequency_hold_ $hold_cells $ports

# ------------------------------------------------------------------------------
# Clock, reset and scan enable
# ------------------------------------------------------------------------------
# The flops join the field's gated clock leaves, on the strongest leaf drivers
# that stay within the fanout limit, before they are placed. Reset and scan
# enable follow once they are placed.
set clock_nets {}
set reset_nets {}
set enable_nets {}
foreach flop $field_registers {
    lappend clock_nets  [pin_net $flop CLK]
    lappend reset_nets  [pin_net $flop RESET_B]
    lappend enable_nets [pin_net $flop SCE]
}
set clock_nets  [lsort -unique $clock_nets]
set reset_nets  [lsort -unique $reset_nets]
set enable_nets [lsort -unique $enable_nets]

# Where the field's own leaves are full, the flops join the nearest leaves
# with room below the same gate, whose tree is balanced as one. Where every
# leaf is full, the nearest leaf buffer whose input has room gets a copy
# beside it, a new leaf at the same depth.
set leaf_copies   0
set copied_leaves {}
foreach flop $thresholds {
    if {[catch {strongest_with_room $clock_nets $field_center} leaf] &&
        [catch {nearest_with_room [concat [tree_leaves [lindex $clock_nets 0]] $copied_leaves] $field_center} leaf]} {
        set best ""
        foreach net [tree_leaves [lindex $clock_nets 0]] {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set buffer [$iterm getInst]
                set input [[$buffer getFirstInput] getNet]
                if {[load_count $input] >= $fanout_limit} continue
                set gap [distance [center $buffer] $field_center]
                if {$best eq "" || $gap < $best_gap} {
                    set best $buffer
                    set best_gap $gap
                }
            }
        }
        if {$best eq ""} {
            error "eco_hold: no leaf buffer of the field's tree has room at its input"
        }
        incr leaf_copies
        set copy [add_cell [[$best getMaster] getName] u_register_file.eco_leaf_$leaf_copies]
        $copy setLocation {*}[$best getLocation]
        $copy setPlacementStatus PLACED
        attach $copy [[[$best getFirstInput] getMTerm] getName] [[$best getFirstInput] getNet]
        set leaf [odb::dbNet_create $block u_register_file.eco_leaf_net_$leaf_copies]
        $leaf setSigType CLOCK
        foreach iterm [$best getITerms] {
            if {[$iterm isOutputSignal]} {
                attach $copy [[$iterm getMTerm] getName] $leaf
            }
        }
        lappend copied_leaves $leaf
        puts "eco_hold: leaf buffer [$best getName] copied for the field's flops"
    }
    attach $flop CLK $leaf
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------
# A cell that now drives a pin of the start database sits at that pin's cell,
# so that the start's path into it keeps its length, and a flop sits at its
# clock leaf's driver, so that the leaf's wire stays short. Every other new
# cell starts at the field's flops and is drawn to the mean of the cells it
# connects to, until the places settle.

# Macros with their halos and three rows more, so that the narrow channels
# between facing macros, which have no rows, count as taken too
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [um_to_dbu [expr {$macro_halo_um + 3 * $row_height_um}]]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc inside_keepout {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return ""
}

# A place inside a keep-out moves to the nearest of its edges that lies in
# no other keep-out
proc clear_of_macros {place} {
    lassign $place x y
    for {set step 0} {$step < [llength $::keepouts]} {incr step} {
        set box [inside_keepout $x $y]
        if {$box eq ""} break
        lassign $box x0 y0 x1 y1
        set edges [lsort -integer -index 0 [list \
            [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
        set choice [lindex $edges 0]
        foreach edge $edges {
            if {[inside_keepout [lindex $edge 1] [lindex $edge 2]] eq ""} {
                set choice $edge
                break
            }
        }
        lassign $choice gap x y
    }
    list $x $y
}

proc move_center {inst place} {
    set master [$inst getMaster]
    lassign [clear_of_macros $place] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set floating {}
foreach inst $added {
    set sink ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && [dict exists $start_cells [[$other getInst] getName]]} {
                set sink [$other getInst]
            }
        }
    }
    if {$sink ne ""} {
        move_center $inst [center $sink]
    } elseif {$inst in $thresholds} {
        move_center $inst [driver_center [pin_net $inst CLK]]
    } else {
        move_center $inst $field_center
        lappend floating $inst
    }
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $floating {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [center [$other getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            move_center $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

foreach flop $thresholds {
    set place [center $flop]
    attach $flop RESET_B [leaf_with_room $reset_nets $place]
    attach $flop SCE     [leaf_with_room $enable_nets $place]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set chains [trace_chains]
set field_chain [join_chain chains $field_registers $thresholds]
lassign [lindex $chains $field_chain] chain_clock flops

# ------------------------------------------------------------------------------
# First route
# ------------------------------------------------------------------------------
legalize $start_cells
route_nets $touched $report_dir/eco_hold_first_drc.rpt
read_extraction eco_hold

# ------------------------------------------------------------------------------
# Repair of the new paths
# ------------------------------------------------------------------------------
# Repair may also use the data nets that the patch touched. The clock
# leaves, reset and scan enable nets stay held, as parts of their trees.
set tree_nets [concat $clock_nets $reset_nets $enable_nets]
global_route -start_incremental
repair_change $start_cells [lmap net [lsort -unique $touched] {
    if {$net in $tree_nets} continue
    set net
}]

# Cells that repair added or resized bring their nets into the route
lappend touched {*}[changed_nets $start_cells]
legalize $start_cells

# ------------------------------------------------------------------------------
# Final route and fill
# ------------------------------------------------------------------------------
route_nets $touched $report_dir/eco_hold_drc.rpt
filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
read_extraction eco_hold

set counts    [change_counts $start_cells]
set new_cells [dict get $counts added]
set new_pins  [output_pins $new_cells]
set markers   [drc_count $report_dir/eco_hold_drc.rpt]
set antennas  [check_antennas -report_file $report_dir/eco_hold_antenna.rpt]
write_figures $report_dir/eco_hold.rpt [dict create \
    cells_added        [llength $new_cells] \
    cells_resized      [dict get $counts resized] \
    cells_moved        [dict get $counts moved] \
    cells_removed      [dict get $counts removed] \
    scan_chain         $field_chain \
    scan_chain_length  [llength $flops] \
    drc_markers        $markers \
    antenna_violations $antennas \
    setup_wns_start_ns [format %.3f $setup_before] \
    setup_wns_ns       [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
    setup_worst_new_ns [format %.3f [worst_through max $new_pins]] \
    hold_wns_start_ns  [format %.3f $hold_before] \
    hold_wns_ns        [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] \
    hold_worst_new_ns  [format %.3f [worst_through min $new_pins]]]
foreach {kind delay} {setup max hold min} {
    report_checks -path_delay $delay -through $new_pins -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $report_dir/eco_hold_$kind.rpt
}

if {[llength $new_cells] + [dict get $counts resized] > $eco_changed_limit ||
    [dict get $counts moved] > $eco_moved_limit || [dict get $counts removed]} {
    error "eco_hold: [llength $new_cells] added, [dict get $counts resized] resized, [dict get $counts moved] moved\
        and [dict get $counts removed] removed, over the limits"
}
if {$markers || $antennas} {
    error "eco_hold: $markers routing violations and $antennas antenna violations are left"
}

# ------------------------------------------------------------------------------
# Limits on the change's nets
# ------------------------------------------------------------------------------
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
}
check_limits $touched $report_dir/eco_hold_limits.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
save_stage final 1
write_verilog -remove_cells [get_lib_cells $filler_cells] $build_dir/final.v

set listing [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain chain_clock chain_flops
    puts $listing "chain $index $chain_clock [llength $chain_flops]"
    foreach flop $chain_flops {
        puts $listing "  [$flop getName]"
    }
    incr index
}
close $listing
