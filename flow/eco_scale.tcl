# ==============================================================================
# eco_scale.tcl : extrinsic scaling by 11/16 on the routed database
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_checks.tcl]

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

set driven {}
foreach row $scale_cells {
    lassign $row master pins
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco_scale: the new cone uses $master, which the libraries lack"
    }
    foreach {pin name} $pins {
        if {[[$cell findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set driven $name $row
        }
    }
}

# ------------------------------------------------------------------------------
# Old cones
# ------------------------------------------------------------------------------
# Synthesis keeps the module's border, so each SISO's instance is found by
# its cells' names
set core_name [string trim $spare_pattern *]
set cones {}
foreach cell [get_cells -quiet $spare_pattern] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set end  [expr {[string last $core_name. $name] + [string length $core_name]}]
    dict lappend cones [string range $name 0 $end] $inst
}
if {![dict size $cones]} {
    error "eco_scale: no cell matches $spare_pattern"
}

proc register_bit {inst} {
    if {![[$inst getMaster] isSequential] || ![regexp {\[(\d+)\\?\](\$[^\[\]]*)?$} [$inst getName] -> bit]} {
        error "eco_scale: [$inst getName] is no register of a bus"
    }
    return $bit
}

proc signal_nets {inst} {
    lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        list $iterm $net
    }
}

set plans {}
dict for {prefix named} $cones {
    # Registers that the cone reaches, and the cells that feed them. Of these,
    # repair cells with every input from the cone and every load in it
    # belong to the cone too. Repair can chain such cells, so every candidate
    # starts inside and is dropped once it touches a port or a cell that is
    # neither in the cone nor still a candidate.
    set changed [get_fanout -from [output_pins $named] -endpoints_only]
    set inside {}
    foreach inst $named {
        dict set inside $inst 1
    }
    set candidates {}
    foreach cell [get_fanin -to $changed -only_cells] {
        if {[get_full_name $cell] eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $inside $inst] || [[$inst getMaster] isSequential]} continue
        dict set candidates $inst 1
    }
    set dropped 1
    while {$dropped} {
        set dropped 0
        foreach inst [dict keys $candidates] {
            set enclosed 1
            foreach pair [signal_nets $inst] {
                lassign $pair iterm net
                if {[llength [$net getBTerms]]} {
                    set enclosed 0
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$other eq $iterm || [dict exists $inside $neighbour] || [dict exists $candidates $neighbour]} continue
                    if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                        set enclosed 0
                    }
                }
            }
            if {!$enclosed} {
                dict unset candidates $inst
                set dropped 1
            }
        }
    }
    foreach inst [dict keys $candidates] {
        dict set inside $inst 1
    }
    set cells [dict keys $inside]

    # Border nets, with the loads outside of each output
    set inputs {}
    set outputs {}
    foreach inst $cells {
        foreach pair [signal_nets $inst] {
            lassign $pair iterm net
            foreach other [$net getITerms] {
                if {[dict exists $inside [$other getInst]]} continue
                if {[$iterm isInputSignal] && [$other isOutputSignal]} {
                    dict set inputs $net 1
                } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
                    dict lappend outputs $net [sta::db_to_sta_pin $other]
                }
            }
        }
    }

    # A cone cell that only repeats an input, inverted or not, can also serve
    # loads outside the cone, where repair shared it. It stays for them.
    foreach net [dict keys $outputs] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
            if {![dict exists $inputs [[$driver getFirstInput] getNet]]} continue
            dict unset outputs $net
            dict unset inside $driver
            set cells [lsearch -all -inline -not -exact $cells $driver]
            puts "eco_scale: $prefix keeps [$driver getName], which repeats an input for loads outside the cone"
        }
    }

    # An input bit is read at the output of the register that it copies, and
    # an output bit is the net into the register of that bit. Both bits are
    # the registers' indices.
    set ports {}
    foreach net [dict keys $inputs] {
        set starts [get_fanin -to [sta::db_to_sta_net $net] -startpoints_only]
        if {[llength $starts] != 1} {
            error "eco_scale: input [$net getName] of $prefix comes from [llength $starts] start points"
        }
        set register [sta::sta_to_db_inst [get_cells -of_objects $starts]]
        set outs [lmap pair [signal_nets $register] {
            if {![[lindex $pair 0] isOutputSignal]} continue
            lindex $pair 1
        }]
        set bit [register_bit $register]
        if {[llength $outs] != 1 || ([dict exists $ports $bit] && [dict get $ports $bit] ne [lindex $outs 0])} {
            error "eco_scale: input bit $bit of $prefix has no single register net"
        }
        dict set ports $bit [lindex $outs 0]
    }
    set bound {}
    dict for {net loads} $outputs {
        set registers [lsort -unique [lmap pin [get_fanout -from $loads -endpoints_only] {
            sta::sta_to_db_inst [get_cells -of_objects $pin]
        }]]
        if {[llength $registers] != 1} {
            error "eco_scale: output [$net getName] of $prefix reaches [llength $registers] registers"
        }
        set bit [register_bit [lindex $registers 0]]
        if {[dict exists $bound $bit]} {
            error "eco_scale: two outputs of $prefix reach registers of bit $bit"
        }
        dict set bound $bit $net
    }

    # Port nets of the table. A bit that the old cone has no net for is a
    # copy of an input, which the design already reads, so the new cone must
    # drive it by a buffer from an input, and that buffer is left out.
    set port_nets {}
    set rows $scale_cells
    dict for {name row} $driven {
        if {[string match node_* $name]} continue
        if {![regexp {\[(\d+)\]$} $name -> bit]} {
            error "eco_scale: output $name of the new cone is no bus bit"
        }
        if {[dict exists $bound $bit]} {
            dict set port_nets $name [dict get $bound $bit]
            continue
        }
        lassign $row master pins
        set output   [lindex $pins [expr {[lsearch -exact $pins $name] - 1}]]
        set input    [lindex [dict keys [dict remove $pins $output]] 0]
        set source   [dict get $pins $input]
        set function [get_property [lindex [get_lib_pins $master/$output] 0] function]
        if {[dict size $pins] != 2 || $function ne $input || [dict exists $driven $source]} {
            error "eco_scale: $prefix has no net for $name, which the new cone drives by a $master"
        }
        set rows [lsearch -all -inline -not -exact $rows $row]
        puts "eco_scale: $prefix has no net for $name, a copy of $source, and keeps the design's own"
    }
    foreach row $rows {
        foreach {pin name} [lindex $row 1] {
            if {[dict exists $driven $name] || [dict exists $port_nets $name]} continue
            if {![regexp {\[(\d+)\]$} $name -> bit] || ![dict exists $ports $bit]} {
                error "eco_scale: $prefix has no register for input $name of the new cone"
            }
            dict set port_nets $name [dict get $ports $bit]
        }
    }

    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
    }
    set centroid [list [expr {round($sum_x / [llength $cells])}] [expr {round($sum_y / [llength $cells])}]]

    dict set plans $prefix [dict create cells $cells rows $rows ports $port_nets centroid $centroid \
        inputs [lmap net [dict keys $inputs] { $net getName }]]
    puts [format "eco_scale: %s has %d cells (%d repair cells inside), %d input and %d output nets, centroid %.1f %.1f um" \
        $prefix [llength $cells] [expr {[llength $cells] - [llength $named]}] [dict size $inputs] [dict size $outputs] \
        [dbu_to_um [lindex $centroid 0]] [dbu_to_um [lindex $centroid 1]]]
}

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
