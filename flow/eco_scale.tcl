# ==============================================================================
# eco_scale.tcl : extrinsic scaling by 11/16 on the routed database
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_checks.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]

set eco_stage eco_scale

set_thread_count $thread_count
load_corner_stage start
read_clocked_timing_setup
dict for {corner factor} $corner_capacitance {
    read_spef -corner $corner $::env(ECO_START)/final_$corner.spef
}

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

set setup_start [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_start  [expr {[sta::worst_slack_cmd min] * 1e9}]

# ------------------------------------------------------------------------------
# New cone
# ------------------------------------------------------------------------------
# Synthesis maps the changed module alone with the flow's libraries and cell
# restrictions. Its cells come as a table whose port nets keep the module's
# port names.
source $::env(ECO_CONE_TABLES)
if {![info exists scale_cells] || ![llength $scale_cells]} {
    error "eco_scale: $::env(ECO_CONE_TABLES) holds no scale_cells"
}

set plans [scale_plans $scale_cells]

set old_pins [output_pins [concat {*}[lmap {prefix plan} $plans { dict get $plan cells }]]]
set setup_old [worst_through max $old_pins]
set hold_old  [worst_through min $old_pins]
foreach {kind delay} {setup max hold min} {
    report_checks -path_delay $delay -through $old_pins -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $report_dir/eco_scale_before_$kind.rpt
}

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------
set start [start_cells]

remove_fillers
set_route_adjustments
global_route -start_incremental

set new_cells {}
set rerouted {}
dict for {prefix plan} $plans {
    set cells [dict get $plan cells]
    set inner [lsort -unique [lmap pair [concat {*}[lmap inst $cells { signal_nets $inst }]] { lindex $pair 1 }]]
    set inner [lmap net $inner { $net getName }]
    delete_instance [lmap inst $cells { sta::db_to_sta_inst $inst }]
    foreach name $inner {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            delete_net [sta::db_to_sta_net $net]
        }
    }

    # Copies of an input bit that nothing reads any more
    set pending [dict get $plan inputs]
    set swept 0
    while {[llength $pending]} {
        set pending [lassign $pending name]
        lappend rerouted $name
        set net [$block findNet $name]
        if {$net eq "NULL" || [load_count $net]} continue
        set driver [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            $iterm getInst
        }]
        if {[llength $driver] != 1 || [llength [signal_nets $driver]] != 2} continue
        foreach pair [signal_nets $driver] {
            lappend pending [[lindex $pair 1] getName]
        }
        delete_instance [sta::db_to_sta_inst $driver]
        delete_net [sta::db_to_sta_net $net]
        incr swept
    }

    lassign [copy_cells ${prefix}eco_ [dict get $plan rows] [dict get $plan ports]] insts
    lassign [dict get $plan centroid] x y
    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    lappend new_cells {*}$insts
    puts "eco_scale: $prefix, [llength $cells] cells and $swept idle copies removed, [llength $insts] cells added"

    # The new cone reads some input bits more often than the old one. Where
    # that takes a register over the fanout limit, the new loads move behind
    # buffers of their own, so the start's loads keep their net.
    set fanout_limit $clock_fanout
    set splits 0
    foreach net [lsort -unique [dict values [dict get $plan ports]]] {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] ni $insts} continue
            sta::db_to_sta_pin $iterm
        }]
        while {[load_count $net] > $fanout_limit && [llength $loads] > 1} {
            set group [lrange $loads 0 [expr {$fanout_limit - 1}]]
            set loads [lrange $loads $fanout_limit end]
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $group]]
            incr splits
            $buffer rename ${prefix}eco_split_$splits
            [[$buffer findITerm X] getNet] rename ${prefix}eco_split_net_$splits
            lappend new_cells $buffer
        }
        if {[load_count $net] > $fanout_limit} {
            error "eco_scale: [$net getName] keeps [load_count $net] loads over the fanout limit of $fanout_limit"
        }
    }
    puts "eco_scale: $prefix, $splits buffers split new loads off registers over the fanout limit"
}

set rerouted [lmap name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set net
}]

# ------------------------------------------------------------------------------
# Repair and first route
# ------------------------------------------------------------------------------
# The new nets are timed on estimates, since the old cone's parasitics no
# longer apply. The start's parasitics hold no wire for the new nets, so the
# placement estimate times every net for this first repair.
legalize $start
set new_nets [lmap iterm [concat {*}[lmap inst $new_cells { $inst getITerms }]] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
}]
estimate_parasitics -placement
repair_change $start $new_nets
legalize $start
route_nets [concat $rerouted [changed_nets $start]] $report_dir/eco_scale_first_drc.rpt
read_extraction eco_scale

# ------------------------------------------------------------------------------
# Repair on the extraction
# ------------------------------------------------------------------------------
# The routed cone came out up to 1.1 ns slower than its estimate on the
# 1.2 base, so its cells are sized again on the extracted wires and their
# nets routed anew.
global_route -start_incremental
set new_nets [lmap iterm [concat {*}[lmap inst [dict get [change_counts $start] added] { $inst getITerms }]] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
}]
repair_change $start $new_nets
legalize $start
route_nets [concat $rerouted [changed_nets $start]] $report_dir/eco_scale_drc.rpt
filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
read_extraction eco_scale

set counts   [change_counts $start]
set new_pins [output_pins [dict get $counts added]]
set markers  [drc_count $report_dir/eco_scale_drc.rpt]
set antennas [check_antennas -report_file $report_dir/eco_scale_antenna.rpt]
foreach {kind delay} {setup max hold min} {
    report_checks -path_delay $delay -through $new_pins -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $report_dir/eco_scale_$kind.rpt
}
write_figures $report_dir/eco_scale.rpt [dict create \
    cells_added         [llength [dict get $counts added]] \
    cells_resized       [dict get $counts resized] \
    cells_moved         [dict get $counts moved] \
    cells_removed       [dict get $counts removed] \
    drc_markers         $markers \
    antenna_violations  $antennas \
    setup_wns_start_ns  [format %.3f $setup_start] \
    setup_wns_ns        [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
    setup_worst_old_ns  [format %.3f $setup_old] \
    setup_worst_new_ns  [format %.3f [worst_through max $new_pins]] \
    hold_wns_start_ns   [format %.3f $hold_start] \
    hold_wns_ns         [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] \
    hold_worst_old_ns   [format %.3f $hold_old] \
    hold_worst_new_ns   [format %.3f [worst_through min $new_pins]]]

if {[llength [dict get $counts added]] + [dict get $counts resized] > $eco_changed_limit ||
    [dict get $counts moved] > $eco_moved_limit} {
    error "eco_scale: the change adds, resizes or moves more cells than its goals allow"
}
if {$markers || $antennas} {
    error "eco_scale: $markers routing violations and $antennas antenna violations are left"
}
check_limits [concat $rerouted [changed_nets $start]] $report_dir/eco_scale_limits.rpt

save_stage final 1
write_verilog -remove_cells [get_lib_cells $filler_cells] $build_dir/final.v
