# ==============================================================================
# eco_checks.tcl : shared steps and checks of the ECO stages
# ==============================================================================
# Sourced by the ECO stages, which set eco_stage to their name for messages.

# Goals of each change against its start, as sign-off counts them
set eco_changed_limit 300
set eco_moved_limit   800

# Repair keeps this share of the slew and capacitance limits in hand, for
# what the final route and the sign-off extraction add
set eco_margin_pct 10

# ------------------------------------------------------------------------------
# Start and edits
# ------------------------------------------------------------------------------
# Master and place of every cell of the start, fill left out
proc start_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::filler_cells} continue
        dict set cells [$inst getName] [list $master {*}[$inst getLocation]]
    }
    return $cells
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Rows of a cone table, {master {pin name ...}}, become cells PREFIXcell_N.
# Names that PORTS holds are nets of the design, every other name a new net
# PREFIXname. A reader, where given, picks the net that an input pin joins.
# Returns the new cells and every net they joined.
proc copy_cells {prefix rows ports {reader ""}} {
    set block [ord::get_db_block]
    set nets $ports
    set insts {}
    set joined {}
    set index 0
    foreach row $rows {
        lassign $row master pins
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} {
            error "$::eco_stage: no master $master"
        }
        set inst [odb::dbInst_create $block $cell ${prefix}cell_[incr index]]
        if {$inst eq "NULL"} {
            error "$::eco_stage: ${prefix}cell_$index exists already"
        }
        lappend insts $inst
        foreach {pin name} $pins {
            if {![dict exists $nets $name]} {
                dict set nets $name [odb::dbNet_create $block ${prefix}$name]
            }
            set net [dict get $nets $name]
            set iterm [$inst findITerm $pin]
            if {$reader ne "" && [$iterm isInputSignal]} {
                set net [{*}$reader $net]
            }
            $iterm connect $net
            lappend joined $net
        }
    }
    list $insts $joined
}

# Signal nets of every cell that is new or resized against the start
proc changed_nets {start} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master in $::filler_cells} continue
        if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq $master} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Placement, routing and repair
# ------------------------------------------------------------------------------
# Unchanged cells of the start are locked, so only new and resized ones move
proc legalize {start} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Closes the router's edit session with the given nets routed anew
proc route_nets {nets drc_file} {
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $drc_file \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1
}

# The extraction rules are nominal, so each corner reads its own scaled copy
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/$name.spef
    dict for {corner factor} $::corner_capacitance {
        scaled_spef $::build_dir/$name.spef $::build_dir/${name}_$corner.spef $factor
        read_spef -corner $corner $::build_dir/${name}_$corner.spef
        file delete $::build_dir/${name}_$corner.spef
    }
    file delete $::build_dir/$name.spef
}

# Repair may size and buffer only the cells that are not in the start and
# the free nets. Every other cell and net is held, so the start keeps its
# paths and trees. The router's edit session must be open.
proc repair_change {start free_nets} {
    set block [ord::get_db_block]
    set free {}
    foreach net $free_nets {
        dict set free [$net getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $free [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }

    repair_design -cap_margin $::eco_margin_pct -slew_margin $::eco_margin_pct
    repair_timing -setup -setup_margin $::setup_margin_ns
    repair_timing -hold -hold_margin $::eco_hold_margin_ns

    foreach object $held {
        $object setDoNotTouch 0
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# Added cells, and the cells of the start that were resized, moved or removed
proc change_counts {start} {
    set added {}
    set resized 0
    set moved 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::filler_cells} continue
        set name [$inst getName]
        if {![dict exists $start $name]} {
            lappend added $inst
            continue
        }
        incr kept
        lassign [dict get $start $name] start_master x y
        if {$start_master ne $master} {
            incr resized
        }
        if {[list $x $y] ne [$inst getLocation]} {
            incr moved
            puts "$::eco_stage: $name of the start has moved"
        }
    }
    dict create added $added resized $resized moved $moved removed [expr {[dict size $start] - $kept}]
}

proc output_pins {insts} {
    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $pins
}

proc worst_through {delay pins} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "$::eco_stage: no $delay path runs through the cells given"
    }
    return $worst
}

proc drc_count {file} {
    if {![file exists $file]} {
        error "$::eco_stage: no route report $file"
    }
    set in [open $file]
    set text [read $in]
    close $in
    set count 0
    foreach line [split $text \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    if {!$count && [string trim $text] ne ""} {
        error "$::eco_stage: route report $file lists no violation that can be read"
    }
    return $count
}

# Figures of a change, one a line, into a report and the log
proc write_figures {file figures} {
    set out [open $file w]
    dict for {name value} $figures {
        set line [format "%-24s %s" $name $value]
        puts $out $line
        puts "$::eco_stage: $line"
    }
    close $out
}

# ------------------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------------------
# Slew, capacitance and fanout rows of every net at each corner. A net that
# gives no row stops the stage, since its limits would go unchecked.
proc limit_violations {nets file} {
    close [open $file w]
    foreach corner [dict keys $::corner_capacitance] {
        foreach net $nets {
            set found [get_nets -quiet [$net getName]]
            if {[llength $found] != 1} {
                error "$::eco_stage: the timer finds [llength $found] nets for [$net getName]"
            }
            set out [open $file a]
            puts $out "corner $corner net [$net getName]"
            close $out
            set mark [file size $file]
            report_check_types -max_slew -max_capacitance -max_fanout -net $found -corner $corner -digits 4 >> $file
            if {[file size $file] == $mark} {
                error "$::eco_stage: no limit report for [$net getName]"
            }
        }
    }
    set in [open $file]
    set rows 0
    set violations {}
    set corner ""
    foreach line [split [read $in] \n] {
        if {[regexp {^corner (\S+) net} $line -> corner]} continue
        if {[regexp {\((MET|VIOLATED)\)\s*$} $line -> verdict]} {
            incr rows
            if {$verdict eq "VIOLATED"} {
                lappend violations "$corner: [string trim $line]"
            }
        }
    }
    close $in
    if {$rows < [llength $nets] * [dict size $::corner_capacitance]} {
        error "$::eco_stage: $rows limit rows for [llength $nets] nets at [dict size $::corner_capacitance] corners"
    }
    return $violations
}

# Signal and clock nets of the change, which stop the stage on a violation
proc check_limits {nets file} {
    set nets [lmap net [lsort -unique $nets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set net
    }]
    set violations [limit_violations $nets $file]
    puts "$::eco_stage: [llength $nets] nets of the change checked for slew, capacitance and fanout"
    if {[llength $violations]} {
        foreach violation $violations {
            puts "$::eco_stage: over a limit at $violation"
        }
        error "$::eco_stage: [llength $violations] pins of the change's nets break a slew, capacitance or fanout limit"
    }
}
