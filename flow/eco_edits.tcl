# ==============================================================================
# eco_edits.tcl : net queries and edits shared by the ECO stages
# ==============================================================================
# Sourced after eco_checks.tcl. The stage sets block, registers, touched and
# fanout_limit at the top level.

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "$::eco_stage: no register $name in the start database"
    }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$::eco_stage: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    error "$::eco_stage: net [$net getName] has no driving cell"
}

proc center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The net itself or a buffered copy of it that can take one more load
proc net_with_room {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending candidate]
        if {[load_count $candidate] < $::fanout_limit} {
            return $candidate
        }
        foreach iterm [$candidate getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set copy [[$inst findITerm X] getNet]
            if {$copy ne "NULL"} {
                lappend pending $copy
            }
        }
    }
    error "$::eco_stage: no copy of net [$net getName] can take another load"
}

# Of the nets given, the one with room whose driver is nearest to a place
proc nearest_with_room {nets place} {
    set best ""
    foreach net $nets {
        if {[load_count $net] >= $::fanout_limit} continue
        set gap [distance [driver_center $net] $place]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "$::eco_stage: none of [llength $nets] nets can take another load"
    }
    return $best
}

# Of the nets given, one with room on the largest driver, the least loaded of
# those and then the nearest to a place
proc strongest_with_room {nets place} {
    set ranked {}
    foreach net $nets {
        set loads [load_count $net]
        if {$loads >= $::fanout_limit} continue
        set width 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set width [[[$iterm getInst] getMaster] getWidth]
            }
        }
        lappend ranked [list $net $width $loads [distance [driver_center $net] $place]]
    }
    if {![llength $ranked]} {
        error "$::eco_stage: none of [llength $nets] nets can take another load"
    }
    set ranked [lsort -integer -index 3 $ranked]
    set ranked [lsort -integer -index 2 $ranked]
    set ranked [lsort -integer -decreasing -index 1 $ranked]
    lindex $ranked 0 0
}

# The leaf nets of the tree that a leaf net belongs to: the tree's root is
# the first cell above it that is neither a buffer nor an inverter (a clock
# gate, a reset's bypass mux) or a port, and a leaf is any net below the
# root, through buffers and inverters, that reaches a register
proc repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}
}

proc tree_leaves {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![repeater $driver]} break
        set net [[$driver getFirstInput] getNet]
    }
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending candidate]
        set reaches_register 0
        foreach iterm [$candidate getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                set reaches_register 1
            } elseif {[repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$reaches_register} {
            lappend leaves $candidate
        }
    }
    return $leaves
}

# Of a tree's leaves near a place, one with room: the given leaves first,
# then the nearest leaf of the same tree
proc leaf_with_room {nets place} {
    if {[catch {nearest_with_room $nets $place} leaf]} {
        set leaf [nearest_with_room [tree_leaves [lindex $nets 0]] $place]
    }
    return $leaf
}


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# The designed trees of scan_en and the resets are held against repair, and
# are freed only for the moment that a new flop joins one of their leaves.
proc attach {inst pin net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
    lappend ::touched $net
}

proc detach {inst pin} {
    set iterm [$inst findITerm $pin]
    lappend ::touched [$iterm getNet]
    $iterm disconnect
}

# A flop's D pin moves to a new net, and its old net is returned
proc split_input {inst pin name} {
    set old [pin_net $inst $pin]
    detach $inst $pin
    attach $inst $pin [odb::dbNet_create $::block $name]
    return $old
}

# Chains are traced from the scan inputs through buffers, delay cells and the
# inverter pairs of repair. A link is the scan data pin or scan output that a
# flop's output reaches, with the net that reaches it.
proc scan_link {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending candidate inverted]
        foreach bterm [$candidate getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $candidate] $inverted
            }
        }
        foreach iterm [$candidate getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list pin $iterm $candidate] $inverted
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set copy [[$inst findITerm X] getNet]
                set flip 0
            } elseif {[string match sg13g2_inv_* $master]} {
                set copy [[$inst findITerm Y] getNet]
                set flip 1
            } else {
                continue
            }
            if {$copy ne "NULL"} {
                lappend pending $copy [expr {$inverted ^ $flip}]
            }
        }
    }
    if {[llength $found] != 2 || [lindex $found 1]} {
        error "$::eco_stage: the scan path from net [$net getName] reaches [expr {[llength $found] / 2}] scan pins"
    }
    lindex $found 0
}

proc clock_root {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set input [expr {[[$driver getMaster] getName] eq $::clock_gate_master ?
                             [$driver findITerm CLK] : [$driver getFirstInput]}]
            set next [$input getNet]
        }
        if {$next eq "NULL"} {
            error "$::eco_stage: clock net [$net getName] reaches no clock port"
        }
        set net $next
    }
}


# Each chain is its clock, its flops, and one link into each flop and out of
# the last
proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $::scan_chain_count} {incr index} {
        set link [scan_link [[$block findBTerm "scan_in\[$index\]"] getNet]]
        set flops {}
        set links [list $link]
        while {[lindex $link 0] eq "pin"} {
            set flop [[lindex $link 1] getInst]
            lappend flops $flop
            set link [scan_link [pin_net $flop Q]]
            lappend links $link
        }
        if {[[lindex $link 1] getName] ne "scan_out\[$index\]"} {
            error "$::eco_stage: chain $index ends at [[lindex $link 1] getName]"
        }
        lappend chains [list [clock_root [pin_net [lindex $flops 0] CLK]] $flops $links]
    }
    return $chains
}

# The chain that holds most of the field's flops takes the new ones, each
# behind the nearest flop of the chain, new ones included. Returns the
# chain's index.
proc join_chain {chains_name field_flops new_flops} {
    upvar $chains_name chains
    set counts {}
    foreach flop $field_flops {
        for {set index 0} {$index < [llength $chains]} {incr index} {
            if {$flop in [lindex $chains $index 1]} {
                dict incr counts $index
            }
        }
    }
    set field_chain [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    lassign [lindex $chains $field_chain] chain_clock flops links
    set start_length [llength $flops]

    foreach flop $new_flops {
        set place [center $flop]
        set best 0
        set best_gap ""
        for {set position 0} {$position < [llength $flops]} {incr position} {
            set gap [distance [center [lindex $flops $position]] $place]
            if {$best_gap eq "" || $gap < $best_gap} {
                set best $position
                set best_gap $gap
            }
        }
        lassign [lindex $links [expr {$best + 1}]] kind object net
        attach $flop SCD $net
        set output [pin_net $flop Q]
        if {$kind eq "pin"} {
            detach [$object getInst] SCD
            attach [$object getInst] SCD $output
        } else {
            $object disconnect
            $object connect $output
            lappend ::touched $net $output
        }
        set flops [linsert $flops [expr {$best + 1}] $flop]
        set links [lreplace $links [expr {$best + 1}] [expr {$best + 1}] \
            [list pin [$flop findITerm SCD] $net] [list $kind $object $output]]
    }
    lset chains $field_chain [list $chain_clock $flops $links]
    puts "$::eco_stage: chain $field_chain on $chain_clock grows from $start_length to [llength $flops] flops"
    return $field_chain
}

# ------------------------------------------------------------------------------
# Scaler cones
# ------------------------------------------------------------------------------
proc register_bit {inst} {
    if {![[$inst getMaster] isSequential] || ![regexp {\[(\d+)\\?\](\$[^\[\]]*)?$} [$inst getName] -> bit]} {
        error "$::eco_stage: [$inst getName] is no register of a bus"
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

# Each SISO's old scaler cone against the rows of the new one: its cells, the
# rows that the design still needs, the port nets of the rows and the
# centroid of the old cells
proc scale_plans {table} {
    set db [ord::get_db]
    set driven {}
    foreach row $table {
        lassign $row master pins
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} {
            error "$::eco_stage: the new cone uses $master, which the libraries lack"
        }
        foreach {pin name} $pins {
            if {[[$cell findMTerm $pin] getIoType] eq "OUTPUT"} {
                dict set driven $name $row
            }
        }
    }

    # Synthesis keeps the module's border, so each SISO's instance is found by
    # its cells' names
    set core_name [string trim $::spare_pattern *]
    set cones {}
    foreach cell [get_cells -quiet $::spare_pattern] {
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        set end  [expr {[string last $core_name. $name] + [string length $core_name]}]
        dict lappend cones [string range $name 0 $end] $inst
    }
    if {![dict size $cones]} {
        error "$::eco_stage: no cell matches $::spare_pattern"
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
                puts "$::eco_stage: $prefix keeps [$driver getName], which repeats an input for loads outside the cone"
            }
        }

        # An input bit is read at the output of the register that it copies, and
        # an output bit is the net into the register of that bit. Both bits are
        # the registers' indices.
        set ports {}
        foreach net [dict keys $inputs] {
            set starts [get_fanin -to [sta::db_to_sta_net $net] -startpoints_only]
            if {[llength $starts] != 1} {
                error "$::eco_stage: input [$net getName] of $prefix comes from [llength $starts] start points"
            }
            set register [sta::sta_to_db_inst [get_cells -of_objects $starts]]
            set outs [lmap pair [signal_nets $register] {
                if {![[lindex $pair 0] isOutputSignal]} continue
                lindex $pair 1
            }]
            set bit [register_bit $register]
            if {[llength $outs] != 1 || ([dict exists $ports $bit] && [dict get $ports $bit] ne [lindex $outs 0])} {
                error "$::eco_stage: input bit $bit of $prefix has no single register net"
            }
            dict set ports $bit [lindex $outs 0]
        }
        set bound {}
        dict for {net loads} $outputs {
            set registers [lsort -unique [lmap pin [get_fanout -from $loads -endpoints_only] {
                sta::sta_to_db_inst [get_cells -of_objects $pin]
            }]]
            if {[llength $registers] != 1} {
                error "$::eco_stage: output [$net getName] of $prefix reaches [llength $registers] registers"
            }
            set bit [register_bit [lindex $registers 0]]
            if {[dict exists $bound $bit]} {
                error "$::eco_stage: two outputs of $prefix reach registers of bit $bit"
            }
            dict set bound $bit $net
        }

        # Port nets of the table. A bit that the old cone has no net for is a
        # copy of an input, which the design already reads, so the new cone must
        # drive it by a buffer from an input, and that buffer is left out.
        set port_nets {}
        set rows $table
        dict for {name row} $driven {
            if {[string match node_* $name]} continue
            if {![regexp {\[(\d+)\]$} $name -> bit]} {
                error "$::eco_stage: output $name of the new cone is no bus bit"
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
                error "$::eco_stage: $prefix has no net for $name, which the new cone drives by a $master"
            }
            set rows [lsearch -all -inline -not -exact $rows $row]
            puts "$::eco_stage: $prefix has no net for $name, a copy of $source, and keeps the design's own"
        }
        foreach row $rows {
            foreach {pin name} [lindex $row 1] {
                if {[dict exists $driven $name] || [dict exists $port_nets $name]} continue
                if {![regexp {\[(\d+)\]$} $name -> bit] || ![dict exists $ports $bit]} {
                    error "$::eco_stage: $prefix has no register for input $name of the new cone"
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
        puts [format "$::eco_stage: %s has %d cells (%d repair cells inside), %d input and %d output nets, centroid %.1f %.1f um" \
            $prefix [llength $cells] [expr {[llength $cells] - [llength $named]}] [dict size $inputs] [dict size $outputs] \
            [dbu_to_um [lindex $centroid 0]] [dbu_to_um [lindex $centroid 1]]]
    }
    return $plans
}
