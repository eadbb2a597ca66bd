# ==============================================================================
# static_trees.tcl : queries and buffer trees of the static nets
# ==============================================================================

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
# Buffers and inverters of the libraries, by master name
proc repeater_kinds {} {
    if {[info exists ::repeater_kind]} {
        return $::repeater_kind
    }
    set ::repeater_kind {}
    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_buffer]} {
            dict set ::repeater_kind [get_name $cell] buffer
        } elseif {[get_property $cell is_inverter]} {
            dict set ::repeater_kind [get_name $cell] inverter
        }
    }
    return $::repeater_kind
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Buffers and inverters behind a net, and the pins past them with the count
# of inversions and of repeaters on the way
proc walk_tree {net} {
    set kinds [repeater_kinds]
    set repeaters {}
    set sinks {}
    set ports {}
    set depth 0
    set front [list [list $net 0 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item here parity level
            foreach bterm [$here getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ports [list $bterm $parity $level]
                }
            }
            foreach iterm [net_loads $here] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set output [expr {[dict exists $kinds $master] ? [signal_pin $inst output] : "NULL"}]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    lappend sinks [list $iterm $parity $level]
                    set depth [expr {max($depth, $level)}]
                    continue
                }
                lappend repeaters $inst
                set flip [expr {[dict get $kinds $master] eq "inverter"}]
                lappend next [list [$output getNet] [expr {$parity ^ $flip}] [expr {$level + 1}]]
            }
        }
        set front $next
    }
    dict create repeaters $repeaters sinks $sinks ports $ports depth $depth
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "static_trees: no net on port $name"
    }
    $port getNet
}

# Cells that a port reaches through buffers alone
proc port_cone {name} {
    set cells {}
    foreach sink [dict get [walk_tree [port_net $name]] sinks] {
        lassign $sink iterm parity
        if {$parity == 0} {
            dict set cells [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    return $cells
}

# The reset of a domain leaves the cell that the reset port and scan_mode
# both reach, the bypass mux of its synchronizer.
proc reset_root {port} {
    set bypass [port_cone $::scan_mode_port]
    set found {}
    dict for {name inst} [port_cone $port] {
        if {[dict exists $bypass $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "static_trees: [llength $found] cells join $port and $::scan_mode_port"
    }
    set net [[signal_pin [lindex $found 0] output] getNet]
    puts "static_trees: $port leaves [[lindex $found 0] getName] on [$net getName]"
    return $net
}

# Root nets of the trees by name: scan_en and the reset of each port
proc static_roots {} {
    set roots [dict create $::scan_enable_port [port_net $::scan_enable_port]]
    foreach port $::reset_ports {
        dict set roots $port [reset_root $port]
    }
    return $roots
}

proc tie_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni [dict values $::tie_cells]} continue
        set output [signal_pin $inst output]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Points are {x y item} in DBU
proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

proc span_um {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    dbu_to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Recursive bisection into parts of nearly equal count, each cut across the
# longer side of the parts' box
proc split_points {points parts} {
    if {$parts <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set low_parts [expr {$parts / 2}]
    set cut [expr {[llength $points] * $low_parts / $parts}]
    concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
           [split_points [lrange $sorted $cut end] [expr {$parts - $low_parts}]]
}

# Clusters of at most the fanout whose box is no wider than the span
proc cluster_points {points fanout span_um} {
    set count [llength $points]
    if {$count == 1 || ($count <= $fanout && [span_um $points] <= $span_um)} {
        return [list $points]
    }
    set parts [expr {$count > $fanout ? int(ceil(double($count) / $fanout)) : 2}]
    concat {*}[lmap part [split_points $points $parts] { cluster_points $part $fanout $span_um }]
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
proc tree_master {load_pf} {
    foreach {master limit_pf} $::static_tree_buffers {
        if {$load_pf <= $limit_pf} {
            return $master
        }
    }
    lindex $::static_tree_buffers end-1
}

proc pin_capacitance {iterm} {
    set master [[$iterm getInst] getMaster]
    get_property [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] capacitance
}

# Wire to the loads as a star from the driver, which overstates a Steiner
# tree of up to eight pins and so errs on the strong side
proc star_load_pf {from loads} {
    lassign $from x y
    set length 0
    set pins 0.0
    foreach load $loads {
        lassign $load load_x load_y iterm
        incr length [expr {abs($load_x - $x) + abs($load_y - $y)}]
        set pins [expr {$pins + [pin_capacitance $iterm]}]
    }
    expr {$pins + [dbu_to_um $length] * $::static_wire_pf_per_um}
}

proc place_cell {inst location} {
    lassign $location x y
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A buffer or inverter, returned as a load of the level above
proc make_driver {name location loads kind} {
    set master_name [tree_master [star_load_pf $location $loads]]
    if {$kind eq "inverter"} {
        set master_name [string map {_buf_ _inv_} $master_name]
    }
    set index [incr ::tree_index($name)]
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] ${name}_tree_$index]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_branch_$index]
    [signal_pin $cell output] connect $net
    foreach load $loads {
        [lindex $load 2] connect $net
    }
    place_cell $cell $location
    lappend ::tree_cells($name) $cell
    list {*}$location [signal_pin $cell input]
}

# Levels of the fanout limit that a count of sinks needs
proc levels_for {count} {
    set levels 1
    set reach $::static_fanout
    while {$reach < $count} {
        incr levels
        set reach [expr {$reach * $::static_fanout}]
    }
    return $levels
}

proc distance {from to} {
    expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

# The point at most the reach from the start on the way to the target
proc toward {from to reach_um} {
    set length [distance $from $to]
    set reach [expr {$reach_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$length <= $reach} {
        return [lrange $to 0 1]
    }
    set share [expr {double($reach) / $length}]
    list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
         [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
}

# A cell at the given place drives a cluster of sinks. Where the cluster's
# centroid lies beyond the reach and levels are spare, a cell of its own on
# the way at the reach drives the cluster. Once the sinks are within the
# fanout and the node span, the cell drives them itself. Any other cluster
# is cut into as few parts as the levels left allow, at least two, each
# driven from the point at most the reach toward its centroid.
proc build_node {name sinks levels location reach_um kind} {
    set count [llength $sinks]
    set target [centroid $sinks]
    set spare [expr {$levels > [levels_for $count]}]
    if {$spare && [toward $location $target $reach_um] ne [lrange $target 0 1]} {
        set loads [list [build_node $name $sinks [expr {$levels - 1}] \
            [toward $location $target $reach_um] $reach_um buffer]]
    } elseif {$count <= $::static_fanout && (!$spare || [span_um $sinks] <= $::static_node_span_um)} {
        set loads $sinks
    } else {
        set parts [expr {min($::static_fanout, max(2, int(ceil(double($count) / $::static_fanout))))}]
        set loads [lmap part [split_points $sinks $parts] {
            build_node $name $part [expr {$levels - 1}] \
                [toward $location [centroid $part] $reach_um] $reach_um buffer
        }]
    }
    make_driver $name $location $loads $kind
}

# Each cell whose loads see a slew over its tree's aim moves one size up,
# for a few rounds. scan_en is held by case analysis in the flow's constraints,
# so it is freed here to give its tree slews.
proc size_tree_cells {aims} {
    unset_case_analysis [get_ports $::scan_enable_port]
    set sizes [dict keys $::static_tree_buffers]
    for {set round 1} {$round <= $::static_sizing_rounds} {incr round} {
        estimate_parasitics -placement
        set resized 0
        dict for {name aim} $aims {
            foreach cell $::tree_cells($name) {
                set slew 0.0
                foreach load [net_loads [[signal_pin $cell output] getNet]] {
                    set slew [expr {max($slew, [get_property [get_pins [$load getName]] slew_max])}]
                }
                if {$slew <= $aim} continue
                set master [[$cell getMaster] getName]
                set buffer [string map {_inv_ _buf_} $master]
                set bigger [lindex $sizes [expr {[lsearch $sizes $buffer] + 1}]]
                if {$bigger eq ""} continue
                if {$buffer ne $master} {
                    set bigger [string map {_buf_ _inv_} $bigger]
                }
                replace_cell [$cell getName] $bigger
                incr resized
            }
        }
        puts "static_trees: sizing round $round, $resized cells up one size"
        if {!$resized} break
    }
    set_case_analysis 0 [get_ports $::scan_enable_port]
}

proc driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
    }
    list [$box xCenter] [$box yCenter]
}

# The lowest levels gather close sinks, each cluster within a span that
# starts at the leaf span and doubles at every level, so that sparse sinks
# do not share a long leaf. The levels above are built down from the top.
proc grow_tree {name sinks location reach_um kind} {
    set span $::static_leaf_span_um
    for {set level 1} {$level <= $::static_local_levels} {incr level} {
        set sinks [lmap cluster [cluster_points $sinks $::static_fanout $span] {
            make_driver $name [centroid $cluster] $cluster buffer
        }]
        set span [expr {$span * 2}]
    }
    build_node $name $sinks [expr {$::static_depth - $::static_local_levels}] $location $reach_um $kind
}

proc sink_list {tree} {
    lsort [lmap sink [dict get $tree sinks] { list [[lindex $sink 0] getName] [lindex $sink 1] }]
}

# Repeaters behind the root are removed and their sinks regrown as one tree.
# Sinks that took the net inverted get a tree of their own under an inverter.
# The top cell stands beside the root's driver, which so drives a short wire.
proc rebuild_tree {name root reach_um} {
    set tree [walk_tree $root]
    if {[llength [dict get $tree ports]]} {
        error "static_trees: $name reaches output ports"
    }
    set sinks {0 {} 1 {}}
    foreach sink [dict get $tree sinks] {
        lassign $sink iterm parity
        $iterm disconnect
        dict lappend sinks $parity [pin_location $iterm]
    }
    foreach inst [dict get $tree repeaters] {
        set net [[signal_pin $inst output] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }

    set ::tree_index($name) 0
    set ::tree_cells($name) {}
    foreach {parity kind} {0 buffer 1 inverter} {
        set group [dict get $sinks $parity]
        if {[llength $group]} {
            set top [grow_tree $name $group [driver_location $root] $reach_um $kind]
            [lindex $top 2] connect $root
        }
    }
    if {[sink_list [walk_tree $root]] ne [sink_list $tree]} {
        error "static_trees: the new $name tree does not reach its sinks as the old one did"
    }
    puts [format "static_trees: %s rebuilt, %d repeaters removed, %d sinks (%d inverted), %d cells" \
        $name [llength [dict get $tree repeaters]] [llength [dict get $tree sinks]] \
        [llength [dict get $sinks 1]] [llength $::tree_cells($name)]]
}

# Nets of the tree whose farthest load lies beyond the distance take the rule
proc widen_tree {name rule distance_um} {
    set count 0
    foreach cell $::tree_cells($name) {
        set net [[signal_pin $cell output] getNet]
        set here [driver_location $net]
        set far 0
        foreach load [net_loads $net] {
            set far [expr {max($far, [distance $here [pin_location $load]])}]
        }
        if {[dbu_to_um $far] > $distance_um} {
            assign_ndr -ndr $rule -net [$net getName]
            incr count
        }
    }
    puts "static_trees: $name has $count nets under $rule"
}

# Held only once wired and sized, since a cell under dont_touch takes no new
# pin or master
proc hold_tree {name root} {
    $root setDoNotTouch 1
    foreach cell $::tree_cells($name) {
        $cell setDoNotTouch 1
        [[signal_pin $cell output] getNet] setDoNotTouch 1
    }
}

# Pins of a macro lie far apart, so each counts at its own shape
proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter] $iterm
}

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------
# Every tie net loses the repeaters behind it, and its loads take a tie cell
# of the value that they saw for each cluster of close pins. An output port
# gets a tie cell of its own.
proc rebuild_ties {} {
    set levels {high {} low {}}
    set ports {high {} low {}}
    set removed 0
    set old_ties 0
    foreach net [tie_nets] {
        set driver [[$net getFirstOutput] getInst]
        set value [expr {[[$driver getMaster] getName] eq [dict get $::tie_cells high] ? "high" : "low"}]
        set tree [walk_tree $net]
        foreach sink [concat [dict get $tree sinks] [dict get $tree ports]] {
            lassign $sink term parity
            set seen [expr {$parity ? ($value eq "high" ? "low" : "high") : $value}]
            set box [$term getBBox]
            $term disconnect
            if {[$term getTypeName] eq "dbBTerm"} {
                dict lappend ports $seen [list [$box xCenter] [$box yCenter] $term]
            } else {
                dict lappend levels $seen [pin_location $term]
            }
        }
        foreach inst [dict get $tree repeaters] {
            set out_net [[signal_pin $inst output] getNet]
            odb::dbInst_destroy $inst
            if {$out_net ne "NULL"} {
                odb::dbNet_destroy $out_net
            }
            incr removed
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr old_ties
    }

    set made 0
    dict for {value pins} $levels {
        foreach cluster [cluster_points $pins $::static_tie_loads $::static_tie_span_um] {
            make_tie $value $cluster [incr made]
        }
        puts "static_trees: [llength $pins] pins tied $value"
    }
    dict for {value pins} $ports {
        foreach pin $pins {
            make_tie $value [list $pin] [incr made]
        }
        puts "static_trees: [llength $pins] output ports tied $value"
    }
    puts "static_trees: $old_ties tie cells and $removed repeaters behind them replaced by $made tie cells"
}

proc make_tie {value pins index} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [dict get $::tie_cells $value]]
    set tie [odb::dbInst_create $block $master tie_${value}_$index]
    set net [odb::dbNet_create $block tied_${value}_$index]
    [signal_pin $tie output] connect $net
    foreach pin $pins {
        [lindex $pin 2] connect $net
    }
    place_cell $tie [centroid $pins]
    list $tie $net
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Depth and fanout of a tree against the limits, one line for each fault
proc tree_faults {name root} {
    set tree [walk_tree $root]
    set faults {}
    if {[dict get $tree depth] > $::static_depth} {
        lappend faults "$name is [dict get $tree depth] repeaters deep, over $::static_depth"
    }
    set widest [llength [net_loads $root]]
    foreach inst [dict get $tree repeaters] {
        set widest [expr {max($widest, [llength [net_loads [[signal_pin $inst output] getNet]]])}]
    }
    if {$widest > $::static_fanout} {
        lappend faults "$name has a net of $widest loads, over $::static_fanout"
    }
    return $faults
}

proc tie_faults {} {
    set repeaters 0
    foreach net [tie_nets] {
        incr repeaters [llength [dict get [walk_tree $net] repeaters]]
    }
    expr {$repeaters ? [list "$repeaters repeaters stand behind tie cells"] : {}}
}
