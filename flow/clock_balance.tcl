# ==============================================================================
# clock_balance.tcl : delay for early branches of the clk tree
# ==============================================================================
# Routing moves each branch of the clk tree by its own amount, so the routed
# registers spread wider than the tree builder aimed at. Sourced by the ECO
# stage on the extraction, clock_balance delays each early branch at the
# highest cell of the tree whose sinks all have room below the latest
# register, one buffer at a time, until every register arrives within the
# given spread of the latest and every macro clock pin within the given
# margin ahead of the earliest allowed register. One buffer at a gate or a
# branch moves all of its sinks, where a trim at the leaves needs one for
# each leaf. The latest register is never moved, so insertion stays.
#
# Arrivals are the slow corner's late arrivals taken back by the late derate,
# as the clock-tree check reads them. A buffer that overshoots is taken back,
# wires and parasitics with it, through the hooks of a trial.

proc balance_hook {name} {
    if {![llength [info commands ::hook_$name]]} {
        error "clock_balance: no hook $name, so a buffer could not be taken back"
    }
    ::hook_$name
}

proc balance_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$fall < $late} {
        set late $fall
    }
    expr {$late / $::derate_late}
}

proc balance_is_macro {pin} {
    [[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock
}

# Clock input of a tree cell: the clock pin of a gate, or a buffer's input
proc balance_clock_input {cell} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    foreach input $inputs {
        if {[get_property $input is_clock] || [llength $inputs] == 1} {
            return $input
        }
    }
    error "clock_balance: no clock input on [get_full_name $cell]"
}

# Tree cells of a clock and what lies below each: cell -> {register_min
# register_max macro_min macro_max}, with the ancestors of each cell and
# its depth from the root
proc balance_tree {clock} {
    set ::balance_parent [dict create]
    set ::balance_sinks [dict create]
    set below [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [balance_arrival $pin]
        set macro [balance_is_macro $pin]
        set cells {}
        set current $pin
        while 1 {
            set net [get_nets -quiet -of_objects $current]
            if {$net eq ""} break
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_full_name [get_cells -of_objects $driver]]
            lappend cells $cell
            set current [balance_clock_input [get_cells $cell]]
        }
        foreach cell $cells {
            dict lappend ::balance_sinks $cell $pin
            if {![dict exists $below $cell]} {
                dict set below $cell {1e9 -1e9 1e9 -1e9}
            }
            lassign [dict get $below $cell] register_min register_max macro_min macro_max
            if {$macro} {
                set macro_min [expr {min($macro_min, $arrival)}]
                set macro_max [expr {max($macro_max, $arrival)}]
            } else {
                set register_min [expr {min($register_min, $arrival)}]
                set register_max [expr {max($register_max, $arrival)}]
            }
            dict set below $cell [list $register_min $register_max $macro_min $macro_max]
        }
        for {set index 0} {$index < [llength $cells] - 1} {incr index} {
            dict set ::balance_parent [lindex $cells $index] [lindex $cells [expr {$index + 1}]]
        }
    }
    return $below
}

# Bounds below one cell, read anew from its sinks
proc balance_cell_bounds {cell} {
    set bounds {1e9 -1e9 1e9 -1e9}
    foreach pin [dict get $::balance_sinks $cell] {
        set arrival [balance_arrival $pin]
        lassign $bounds register_min register_max macro_min macro_max
        if {[balance_is_macro $pin]} {
            set bounds [list $register_min $register_max [expr {min($macro_min, $arrival)}] [expr {max($macro_max, $arrival)}]]
        } else {
            set bounds [list [expr {min($register_min, $arrival)}] [expr {max($register_max, $arrival)}] $macro_min $macro_max]
        }
    }
    return $bounds
}

proc balance_depth {cell} {
    set depth 0
    while {[dict exists $::balance_parent $cell]} {
        set cell [dict get $::balance_parent $cell]
        incr depth
    }
    return $depth
}

proc balance_bounds {below} {
    set register_min 1e9
    set register_max -1e9
    dict for {cell bounds} $below {
        set register_min [expr {min($register_min, [lindex $bounds 0])}]
        set register_max [expr {max($register_max, [lindex $bounds 1])}]
    }
    list $register_min $register_max
}

# clock_balance CLOCK SPREAD MACRO LIMIT REFRESH: REFRESH is a command that
# brings the parasitics up to date after each buffer, LIMIT the most
# buffers, and ALLOWANCE how far below the latest register a raised branch
# must end on the estimate. Returns the buffers added.
proc clock_balance {clock spread macro limit refresh {allowance 0.0}} {
    set block [ord::get_db_block]
    set below [balance_tree $clock]
    lassign [balance_bounds $below] register_min register_max
    set floor [expr {$register_max - $spread}]
    set macro_floor [expr {$floor - $macro}]
    puts [format "clock_balance: %s registers from %.3f to %.3f ns, floor %.3f ns, macro floor %.3f ns" \
        $clock $register_min $register_max $floor $macro_floor]

    set added 0
    set refused {}
    for {set round 1} {$round <= $::clock_balance_rounds && $added < $limit} {incr round} {
        if {$round > 1} {
            set below [balance_tree $clock]
        }

        # Highest cells first, so that one buffer serves a whole branch
        set order [lsort -integer -index 1 [lmap cell [dict keys $below] { list $cell [balance_depth $cell] }]]
        set moved {}
        set inserted 0
        foreach entry $order {
            set cell [lindex $entry 0]
            if {$added >= $limit} break
            if {$cell in $refused} continue
            set ancestor $cell
            set skip 0
            while {[dict exists $::balance_parent $ancestor]} {
                set ancestor [dict get $::balance_parent $ancestor]
                if {$ancestor in $moved} {
                    set skip 1
                    break
                }
            }
            if {$skip} continue
            lassign [dict get $below $cell] cell_register_min cell_register_max cell_macro_min cell_macro_max
            set short [expr {max($floor - $cell_register_min, $macro_floor - $cell_macro_min)}]
            set latest [expr {max($cell_register_max, $cell_macro_max)}]
            if {$short <= 0.0 || $latest + $::clock_balance_step_ns + $allowance > $register_max} continue

            set input [balance_clock_input [get_cells $cell]]
            set inst [$block findInst $cell]
            set box [$inst getBBox]
            set location [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
            balance_hook trial_begin
            insert_buffer -buffer_cell $::clock_balance_cell -load_pins [list $input] -location $location \
                -buffer_name clock_balance -net_name clock_balance
            {*}$refresh
            lassign [balance_cell_bounds $cell] new_register_min new_register_max new_macro_min new_macro_max
            set new_latest [expr {max($new_register_max, $new_macro_max)}]
            if {$new_latest > $register_max - $allowance + 1e-6} {
                # Past the latest register: take the buffer back, leave the branch
                balance_hook trial_undo
                {*}$refresh
                lappend refused $cell
                puts [format "clock_balance: %s would end at %.3f ns from %.3f ns, after the latest register, left as it is" \
                    $cell $new_latest $latest]
                continue
            }
            balance_hook trial_keep
            dict set below $cell [list $new_register_min $new_register_max $new_macro_min $new_macro_max]
            set ancestor $cell
            while {[dict exists $::balance_parent $ancestor]} {
                set ancestor [dict get $::balance_parent $ancestor]
                lassign [dict get $below $ancestor] ancestor_register_min ancestor_register_max ancestor_macro_min ancestor_macro_max
                dict set below $ancestor [list $ancestor_register_min [expr {max($ancestor_register_max, $new_register_max)}] \
                    $ancestor_macro_min [expr {max($ancestor_macro_max, $new_macro_max)}]]
            }
            lappend moved $cell
            incr inserted
            incr added
        }
        puts "clock_balance: round $round, $inserted buffers"
        if {!$inserted} break
    }
    lassign [balance_bounds $below] register_min register_max
    puts [format "clock_balance: %s %d buffers, registers from %.3f to %.3f ns" $clock $added $register_min $register_max]
    return $added
}
