# ==============================================================================
# clock_trim.tcl : delay for the early leaves of the clk tree, on extraction
# ==============================================================================
# The tree builder balances on its own wire estimate, which takes the long
# clock wires as slower than the routed ones (82% of them run on Metal4 and
# Metal5), so after routing the register arrivals spread wider than it aimed
# at. Sourced by the ECO stage once the routed design is extracted, this
# delays the leaves whose registers or macro clock pins come earliest: one
# buffer at a time before the leaf's driver, until every register arrives
# within clock_trim_spread_ns of the latest and every macro pin within
# clock_trim_macro_ns ahead of the earliest register. A leaf is trimmed only
# where its driver drives sinks alone and its latest sink stays within the
# latest register. The latest register is not moved, so insertion stays.
#
# Arrivals are the slow corner's late arrivals taken back by the late derate,
# as the clock-tree check reads them.

# A buffer that overshoots is taken back, wires and parasitics with it,
# through the hooks of a trial. Without them the trim cannot run.
proc trim_hook {name} {
    if {![llength [info commands ::hook_$name]]} {
        error "clock_trim: no hook $name, so a buffer could not be taken back"
    }
    ::hook_$name
}

proc trim_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$fall < $late} {
        set late $fall
    }
    expr {$late / $::derate_late}
}

proc trim_is_macro {pin} {
    [[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock
}

# Clock input of a tree cell: the clock pin of a gate, or a buffer's input
proc trim_clock_input {cell} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    foreach input $inputs {
        if {[get_property $input is_clock] || [llength $inputs] == 1} {
            return $input
        }
    }
    error "clock_trim: no clock input on [get_full_name $cell]"
}

# Leaves of a clock: driver cell name -> list of {pin arrival macro}
proc trim_leaves {clock} {
    set leaves [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "clock_trim: [get_full_name $pin] has no single driver"
        }
        set cell [get_full_name [get_cells -of_objects $driver]]
        dict lappend leaves $cell [list $pin [trim_arrival $pin] [trim_is_macro $pin]]
    }
    return $leaves
}

proc trim_bounds {leaves} {
    set reg_min 1e9
    set reg_max -1e9
    dict for {cell sinks} $leaves {
        foreach sink $sinks {
            lassign $sink pin arrival macro
            if {!$macro} {
                set reg_min [expr {min($reg_min, $arrival)}]
                set reg_max [expr {max($reg_max, $arrival)}]
            }
        }
    }
    list $reg_min $reg_max
}

# A leaf whose driver drives clock sinks alone
proc trim_pure_leaf {cell sinks} {
    set driver [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    expr {[llength $loads] == [llength $sinks]}
}

proc clock_trim {clock} {
    set block [ord::get_db_block]
    lassign [trim_bounds [trim_leaves $clock]] reg_min reg_max
    set floor [expr {$reg_max - $::clock_trim_spread_ns}]
    set macro_floor [expr {$floor - $::clock_trim_macro_ns}]
    puts [format "clock_trim: %s registers from %.3f to %.3f ns, floor %.3f ns, macro floor %.3f ns" \
        $clock $reg_min $reg_max $floor $macro_floor]

    set added 0
    set refused {}
    for {set round 1} {$round <= $::clock_trim_rounds} {incr round} {
        set leaves [trim_leaves $clock]
        set inserted 0
        dict for {cell sinks} $leaves {
            if {$cell in $refused} continue
            set short 0.0
            set latest -1e9
            foreach sink $sinks {
                lassign $sink pin arrival macro
                set aim [expr {$macro ? $macro_floor : $floor}]
                set short [expr {max($short, $aim - $arrival)}]
                set latest [expr {max($latest, $arrival)}]
            }
            if {$short <= 0.0} continue
            if {![trim_pure_leaf $cell $sinks]} {
                lappend refused $cell
                puts "clock_trim: $cell drives more than sinks, left as it is"
                continue
            }
            set input [trim_clock_input [get_cells $cell]]
            set inst [$block findInst $cell]
            set box [$inst getBBox]
            set location [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
            trim_hook trial_begin
            set buffer [insert_buffer -buffer_cell $::clock_delay_cell \
                -load_pins [list $input] -location $location \
                -buffer_name clock_trim -net_name clock_trim]
            set new_latest -1e9
            foreach sink $sinks {
                set new_latest [expr {max($new_latest, [trim_arrival [lindex $sink 0]])}]
            }
            if {$new_latest > $reg_max + 1e-6} {
                # Past the latest register: take the buffer back, leave the leaf
                trim_hook trial_undo
                lappend refused $cell
                puts [format "clock_trim: %s would end at %.3f ns, after the latest register, left as it is" $cell $new_latest]
                continue
            }
            trim_hook trial_keep
            incr inserted
        }
        incr added $inserted
        puts "clock_trim: round $round, $inserted buffers"
        if {!$inserted} break
    }
    lassign [trim_bounds [trim_leaves $clock]] reg_min reg_max
    puts [format "clock_trim: %s %d buffers, registers from %.3f to %.3f ns" $clock $added $reg_min $reg_max]
    return $added
}
