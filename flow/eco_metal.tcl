# ==============================================================================
# eco_metal.tcl : both late changes wired to spare cells in metal alone
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_checks.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]

set eco_stage eco_metal

set_thread_count $thread_count
load_corner_stage start
read_clocked_timing_setup
dict for {corner factor} $corner_capacitance {
    read_spef -corner $corner $::env(ECO_START)/final_$corner.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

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
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_before  [expr {[sta::worst_slack_cmd min] * 1e9}]

# Setup slack of every register's data and output net in the start, which
# weighs a cone's pull towards the start's cells once edits have begun
set net_slack {}
foreach pin [concat [all_registers -data_pins] [all_registers -output_pins]] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {![dict exists $net_slack $net] || $slack < [dict get $net_slack $net]} {
        dict set net_slack $net $slack
    }
}
puts "eco_metal: start slack of [dict size $net_slack] register nets"

source $::env(ECO_CONE_TABLES)
foreach table {scale_cells threshold_cells hold_cells} {
    if {![info exists $table] || ![llength [set $table]]} {
        error "eco_metal: $::env(ECO_CONE_TABLES) holds no $table"
    }
}

# ------------------------------------------------------------------------------
# Spare pool
# ------------------------------------------------------------------------------
# A spare is free while every data input sits on a tie net of the fabric and
# no output is connected. The flops of a clocked field have their clock.
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_tied* [$net getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set pool {}
foreach inst [find_instances spare_*] {
    if {[string match *_tie* [$inst getName]] || ![free_spare $inst]} continue
    dict lappend pool [[$inst getMaster] getName] $inst
}
dict for {master insts} $pool {
    puts [format "eco_metal: %-18s %4d free spares" $master [llength $insts]]
}

set used {}
set touched {}

# The free spare of a master nearest to a place, taken out of the pool. A
# grid cluster gives up its last spare of a kind only while the clusters
# beside it in its row and column keep one, so that the grid still reaches
# every point of the core after the change.
proc grid_cluster {inst} {
    if {[regexp {^spare_(\d+_\d+)_} [$inst getName] -> cluster]} {
        return $cluster/[[$inst getMaster] getName]
    }
    return ""
}

set grid_free {}
dict for {master insts} $pool {
    foreach inst $insts {
        set cluster [grid_cluster $inst]
        if {$cluster ne ""} {
            dict incr grid_free $cluster
        }
    }
}

proc neighbours_keep {cluster} {
    regexp {^(\d+)_(\d+)/(.*)$} $cluster -> column row master
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
        set neighbour [expr {$column + $dx}]_[expr {$row + $dy}]/$master
        if {[dict exists $::grid_free $neighbour] && [dict get $::grid_free $neighbour] < 1} {
            return 0
        }
    }
    return 1
}

proc take_spare {master place role {candidates ""}} {
    set best ""
    foreach inst [expr {[dict exists $::pool $master] ? [dict get $::pool $master] : {}}] {
        if {$candidates ne "" && $inst ni $candidates} continue
        set cluster [grid_cluster $inst]
        if {$cluster ne "" && [dict get $::grid_free $cluster] < 2 && ![neighbours_keep $cluster]} continue
        set gap [distance [center $inst] $place]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco_metal: no free $master is left for $role"
    }
    dict set ::pool $master [lsearch -all -inline -not -exact [dict get $::pool $master] $best]
    dict set ::used $best $role
    set cluster [grid_cluster $best]
    if {$cluster ne ""} {
        dict incr ::grid_free $cluster -1
    }
    return $best
}

proc give_back {inst} {
    dict lappend ::pool [[$inst getMaster] getName] $inst
    dict unset ::used $inst
    set cluster [grid_cluster $inst]
    if {$cluster ne ""} {
        dict incr ::grid_free $cluster
    }
}

# Spares, ties and their nets are held against repair. The hold is lifted
# only while a pin moves.
proc rewire {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        detach $inst $pin
        $old setDoNotTouch $old_held
    }
    attach $inst $pin $net
    $inst setDoNotTouch $held
}

proc centroid {places} {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    list [expr {round($sum_x / [llength $places])}] [expr {round($sum_y / [llength $places])}]
}

# ------------------------------------------------------------------------------
# Binding
# ------------------------------------------------------------------------------
# Rows of a cone table, {master {pin name ...}}, are bound to free spares.
# Names that PORTS holds are nets of the design, every other name a new net
# PREFIXname. Each row is first given a place at the mean of what it connects
# to (cells of the start on its port nets, spares bound before among them,
# other rows on its own nets), from
# the anchor on. Rows then take the nearest free spare of their master, the
# scarcest masters first, and move to a nearer free spare while the places of
# their neighbours settle. Returns the spares and every net they joined.
proc row_places {rows ports bound anchor weighed} {
    set members {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        foreach {pin name} [lindex $rows $index 1] {
            dict lappend members $name $index
        }
    }

    # Cells of the start on each port net, weighed by the net's start slack
    # where the cone is put into paths of the start
    set fixed {}
    dict for {name net} $ports {
        set places {}
        foreach iterm [$net getITerms] {
            if {![dict exists $::start_cells [[$iterm getInst] getName]]} continue
            lappend places [center [$iterm getInst]]
        }
        if {[llength $places]} {
            dict set fixed $name [list $places [expr {$weighed ? [net_weight $net] : 1.0}]]
        }
    }

    set places {}
    set pinned {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        if {[dict exists $bound $index]} {
            dict set places $index [center [dict get $bound $index]]
            dict set pinned $index 1
        } else {
            dict set places $index $anchor
        }
    }

    for {set round 0} {$round < 40} {incr round} {
        for {set index 0} {$index < [llength $rows]} {incr index} {
            if {[dict exists $pinned $index]} continue
            set sum_x 0.0
            set sum_y 0.0
            set total 0.0
            foreach {pin name} [lindex $rows $index 1] {
                if {[dict exists $fixed $name]} {
                    lassign [dict get $fixed $name] seen weight
                    foreach place $seen {
                        set sum_x [expr {$sum_x + $weight * [lindex $place 0]}]
                        set sum_y [expr {$sum_y + $weight * [lindex $place 1]}]
                        set total [expr {$total + $weight}]
                    }
                }
                foreach other [dict get $members $name] {
                    if {$other == $index} continue
                    lassign [dict get $places $other] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    set total [expr {$total + 1.0}]
                }
            }
            if {$total > 0} {
                dict set places $index [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
            }
        }
    }
    return $places
}

# A net of the start with little setup slack pulls a cone's cells harder,
# so that the new cells on a tight path sit along it
proc net_weight {net} {
    if {![dict exists $::net_slack $net]} {
        return 1.0
    }
    expr {1.0 + 10.0 * max(0.0, 4.0 - [dict get $::net_slack $net])}
}

proc bind_cells {prefix rows ports anchor weighed} {
    set order {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set master [lindex $rows $index 0]
        set free [expr {[dict exists $::pool $master] ? [llength [dict get $::pool $master]] : 0}]
        lappend order [list $index $free]
    }
    set order [lmap pair [lsort -integer -index 1 $order] { lindex $pair 0 }]

    set places [row_places $rows $ports {} $anchor $weighed]
    set bound {}
    foreach index $order {
        dict set bound $index [take_spare [lindex $rows $index 0] [dict get $places $index] "${prefix}cell_$index"]
    }

    # Each row in turn is freed, placed again among its bound neighbours and
    # bound to the nearest free spare, which may be its own.
    for {set round 0} {$round < 4} {incr round} {
        set moves 0
        foreach index $order {
            set inst [dict get $bound $index]
            dict unset bound $index
            give_back $inst
            set place [dict get [row_places $rows $ports $bound $anchor $weighed] $index]
            set spare [take_spare [lindex $rows $index 0] $place "${prefix}cell_$index"]
            dict set bound $index $spare
            if {$spare ne $inst} {
                incr moves
            }
        }
        puts "eco_metal: ${prefix} binding round $round moved $moves cells"
        if {!$moves} break
    }

    set nets $ports
    set insts {}
    set joined {}
    foreach index [lsort -integer [dict keys $bound]] {
        set inst [dict get $bound $index]
        dict set ::used $inst "${prefix}cell_[expr {$index + 1}]"
        lappend insts $inst
        foreach {pin name} [lindex $rows $index 1] {
            if {![dict exists $nets $name]} {
                dict set nets $name [odb::dbNet_create $::block ${prefix}$name]
            }
            rewire $inst $pin [dict get $nets $name]
            lappend joined [dict get $nets $name]
        }
    }
    list $insts $joined
}

# New loads that take a net of the start over the fanout limit move behind
# a free spare buffer at their centroid, in groups of the limit. Where the
# new loads alone are too few to bring the net within the limit, the old
# loads nearest to them move too.
set splits 0
proc split_loads {net new_pins prefix} {
    set loads [lmap iterm $new_pins {
        if {[$iterm getNet] ne $net} continue
        set iterm
    }]
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}
    }}} $loads]
    while {[load_count $net] > $::fanout_limit && [llength $loads]} {
        set need  [expr {[load_count $net] - $::fanout_limit + 1}]
        set group [lrange $loads 0 [expr {$::fanout_limit - 1}]]
        set loads [lrange $loads $::fanout_limit end]
        set place [centroid [lmap iterm $group { center [$iterm getInst] }]]
        if {[llength $group] < $need} {
            set others {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || $iterm in $group || $iterm in $loads} continue
                lappend others [list $iterm [distance [center [$iterm getInst]] $place]]
            }
            foreach pair [lrange [lsort -integer -index 1 $others] 0 [expr {$need - [llength $group] - 1}]] {
                lappend group [lindex $pair 0]
            }
        }
        set buffer [take_spare $::spare_buffer $place "${prefix}split_[incr ::splits]"]
        set copy [odb::dbNet_create $::block ${prefix}split_net_$::splits]
        rewire $buffer A $net
        rewire $buffer X $copy
        foreach iterm $group {
            rewire [$iterm getInst] [[$iterm getMTerm] getName] $copy
        }
        puts "eco_metal: [$net getName] split by [$buffer getName], which takes [llength $group] loads"
    }
    if {[load_count $net] > $::fanout_limit} {
        error "eco_metal: [$net getName] keeps [load_count $net] loads over the fanout limit of $::fanout_limit"
    }
}

proc split_over_limit {insts prefix} {
    set new_pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict lappend new_pins [$iterm getNet] $iterm
            }
        }
    }
    dict for {net pins} $new_pins {
        if {[load_count $net] > $::fanout_limit} {
            split_loads $net $pins $prefix
        }
    }
}

foreach {kind master count} $spare_cells {
    if {$kind eq "buf"} {
        set spare_buffer $master
    }
}

# The edits form one session of the global router
global_route -start_incremental

# ------------------------------------------------------------------------------
# Extrinsic scaler
# ------------------------------------------------------------------------------
# The old cone stays in place with its inputs on their registers, so that no
# input floats. Its drivers of the output bits are cut, and the new cone
# drives those nets.
set plans [scale_plans $scale_cells]
set scale_insts {}
dict for {prefix plan} $plans {
    set old [dict get $plan cells]
    set cut 0
    foreach {name net} [dict get $plan ports] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getInst] in $old} {
                detach [$iterm getInst] [[$iterm getMTerm] getName]
                incr cut
            }
        }
    }
    lassign [bind_cells ${prefix}eco_ [dict get $plan rows] [dict get $plan ports] [dict get $plan centroid] 0] insts
    split_over_limit $insts ${prefix}eco_
    lappend scale_insts {*}$insts
    puts "eco_metal: $prefix, $cut old drivers cut, [llength $insts] spares bound, [llength $old] old cells left in place"
}

# ------------------------------------------------------------------------------
# Threshold flops
# ------------------------------------------------------------------------------
# The ten spare flops nearest to the LOOP_CONTROL fields whose clock pins sit
# on leaves of those fields' gate take the threshold, so the clock tree stays
# as it is.
set field_registers [lmap name {
    kp_shift[0] kp_shift[1] kp_shift[2] kp_shift[3]
    ki_shift[0] ki_shift[1] ki_shift[2] ki_shift[3]
    avg_shift[0] avg_shift[1] avg_shift[2] avg_shift[3]
} { register u_register_file.$name }]
set field_center [centroid [lmap flop $field_registers { center $flop }]]
set flop_master [dict get $scan_twin sg13g2_dfrbpq_1]
set field_leaves [tree_leaves [pin_net [lindex $field_registers 0] CLK]]
set clocked [lmap inst [dict get $pool $flop_master] {
    if {[[$inst findITerm CLK] getNet] ni $field_leaves} continue
    set inst
}]
puts "eco_metal: [llength $clocked] free spare flops on [llength $field_leaves] leaves of the fields' gate"
set thresholds {}
set threshold_nets {}
for {set bit 0} {$bit < 10} {incr bit} {
    set flop [take_spare $flop_master $field_center "hold_threshold\[$bit\]" $clocked]
    set net [odb::dbNet_create $block [format {u_register_file.hold_threshold\[%d\]} $bit]]
    rewire $flop Q $net
    lappend thresholds $flop
    lappend threshold_nets $net
}

# ------------------------------------------------------------------------------
# Register file
# ------------------------------------------------------------------------------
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
    rewire $flop D $net
    dict set ports threshold_next\[$bit\] $net
    set read_flop [register u_register_file.s_axil_rdata\[$data_bit\]]
    dict set ports read_data\[$bit\] [split_input $read_flop D [format {u_register_file.read_data_next\[%d\]} $bit]]
    dict set ports read_data_next\[$bit\] [pin_net $read_flop D]
}
lassign [bind_cells u_register_file.hold_threshold_ $threshold_cells $ports $field_center 1] threshold_insts
split_over_limit $threshold_insts u_register_file.hold_threshold_

# ------------------------------------------------------------------------------
# Frequency loop
# ------------------------------------------------------------------------------
set ports {}
dict set ports finish_error [pin_net [register u_frequency_loop.finish_error] Q]
dict set ports first        [pin_net [register u_frequency_loop.cordic_info\[32\]] Q]
for {set bit 5} {$bit < 19} {incr bit} {
    dict set ports cordic_x\[$bit\] [pin_net [register u_frequency_loop.cordic_x\[$bit\]] Q]
}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set ports threshold\[$bit\] [lindex $threshold_nets $bit]
}
set frequency_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [register u_frequency_loop.finish_frequency\[$bit\]]
    lappend frequency_flops $flop
    dict set ports frequency_stored\[$bit\] [pin_net [register u_frequency_loop.cordic_info\[$bit\]] Q]
    dict set ports frequency_sum\[$bit\] [split_input $flop D [format {u_frequency_loop.frequency_held\[%d\]} $bit]]
    dict set ports frequency\[$bit\] [pin_net $flop D]
}
set frequency_center [centroid [lmap flop $frequency_flops { center $flop }]]
lassign [bind_cells u_frequency_loop.frequency_hold_ $hold_cells $ports $frequency_center 1] hold_insts
split_over_limit $hold_insts u_frequency_loop.frequency_hold_

# ------------------------------------------------------------------------------
# Reset and scan enable
# ------------------------------------------------------------------------------
set reset_nets  [lsort -unique [lmap flop $field_registers { pin_net $flop RESET_B }]]
set enable_nets [lsort -unique [lmap flop $field_registers { pin_net $flop SCE }]]
foreach flop $thresholds {
    set place [center $flop]
    rewire $flop RESET_B [leaf_with_room $reset_nets $place]
    rewire $flop SCE     [leaf_with_room $enable_nets $place]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# join_chain moves the scan data pins itself, so the flops' SCD ties are
# lifted first.
foreach flop $thresholds {
    set tie [pin_net $flop SCD]
    set held [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $flop setDoNotTouch 0
    detach $flop SCD
    $tie setDoNotTouch $held
}
set chains [trace_chains]
set field_chain [join_chain chains $field_registers $thresholds]
lassign [lindex $chains $field_chain] chain_clock flops

# ------------------------------------------------------------------------------
# Spares used
# ------------------------------------------------------------------------------
set listing [open $report_dir/eco_metal_spares.rpt w]
puts $listing [format "%-32s %-10s %-16s %-44s %s" spare cluster kind role pins]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $used]] {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index]} {
        error "eco_metal: spare $name has no cluster and kind in its name"
    }
    set pins [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        format "%s=%s" [[$iterm getMTerm] getName] [$net getName]
    }]
    set line [format "%-32s %-10s %-16s %-44s %s" $name $cluster [[$inst getMaster] getName] [dict get $used $inst] [join $pins " "]]
    puts $listing $line
    puts "eco_metal: spare $line"
}
close $listing
puts "eco_metal: [dict size $used] spares used"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
route_nets $touched $report_dir/eco_metal_drc.rpt
read_extraction eco_metal

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set counts   [change_counts $start_cells]
set new_pins [output_pins [dict keys $used]]
set markers  [drc_count $report_dir/eco_metal_drc.rpt]
set antennas [check_antennas -report_file $report_dir/eco_metal_antenna.rpt]
foreach {kind delay} {setup max hold min} {
    report_checks -path_delay $delay -through $new_pins -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $report_dir/eco_metal_$kind.rpt
}
# Worst path through each cone, with its cells and wires
set cone_figures {}
foreach {cone insts} [list scale $scale_insts threshold $threshold_insts hold $hold_insts] {
    set pins [output_pins $insts]
    dict set cone_figures setup_worst_${cone}_ns [format %.3f [worst_through max $pins]]
    dict set cone_figures hold_worst_${cone}_ns  [format %.3f [worst_through min $pins]]
    report_checks -path_delay max -through $pins -group_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $report_dir/eco_metal_${cone}_setup.rpt
}

write_figures $report_dir/eco_metal.rpt [dict merge [dict create \
    spares_used        [dict size $used] \
    cells_added        [llength [dict get $counts added]] \
    cells_resized      [dict get $counts resized] \
    cells_moved        [dict get $counts moved] \
    cells_removed      [dict get $counts removed] \
    nets_touched       [llength [lsort -unique $touched]] \
    scan_chain         $field_chain \
    scan_chain_length  [llength $flops] \
    drc_markers        $markers \
    antenna_violations $antennas \
    setup_wns_start_ns [format %.3f $setup_before] \
    setup_wns_ns       [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
    setup_worst_new_ns [format %.3f [worst_through max $new_pins]] \
    hold_wns_start_ns  [format %.3f $hold_before] \
    hold_wns_ns        [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] \
    hold_worst_new_ns  [format %.3f [worst_through min $new_pins]]] $cone_figures]

if {[llength [dict get $counts added]] || [dict get $counts resized] || [dict get $counts moved] ||
    [dict get $counts removed]} {
    error "eco_metal: [llength [dict get $counts added]] added, [dict get $counts resized] resized,\
        [dict get $counts moved] moved and [dict get $counts removed] removed, where a change in metal alone allows none"
}
if {$markers || $antennas} {
    error "eco_metal: $markers routing violations and $antennas antenna violations are left"
}
foreach inst [dict keys $used] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
}
check_limits $touched $report_dir/eco_metal_limits.rpt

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
