# ==============================================================================
# static_report.tcl : static net trees, their timing and repair buffers
# ==============================================================================
# STATIC_STAGE names the stage database. Stages from the clock tree on are
# timed with propagated clocks, global routes are made afresh for the
# global_route stage, and the final stage is timed on its extracted wires.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] static_trees.tcl]

set_thread_count $thread_count
set stage $::env(STATIC_STAGE)
load_corner_stage $stage

set report_dir $build_dir/reports
file mkdir $report_dir
set out [open $report_dir/static_$stage.rpt w]

proc line {text} {
    puts $::out $text
    puts "static_report: $text"
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
line "stage $stage"
line [format "%-12s %8s %9s %6s %7s %9s  %s" tree buffers inverters depth sinks "max fanout" "sink pins"]
set tree_pins {}
set sink_pins {}
set kinds [repeater_kinds]
dict for {name root} [static_roots] {
    set tree [walk_tree $root]
    set inverters 0
    set widest [llength [net_loads $root]]
    foreach inst [dict get $tree repeaters] {
        if {[dict get $kinds [[$inst getMaster] getName]] eq "inverter"} {
            incr inverters
        }
        set output [signal_pin $inst output]
        set widest [expr {max($widest, [llength [net_loads [$output getNet]]])}]
        dict lappend tree_pins $name [$output getName]
    }
    set pins {}
    foreach sink [dict get $tree sinks] {
        set iterm [lindex $sink 0]
        dict incr pins [[$iterm getMTerm] getName]
        dict lappend sink_pins $name [$iterm getName]
        dict lappend tree_pins $name [$iterm getName]
    }
    line [format "%-12s %8d %9d %6d %7d %9d  %s" $name \
        [expr {[llength [dict get $tree repeaters]] - $inverters}] $inverters \
        [dict get $tree depth] [llength [dict get $tree sinks]] $widest \
        [join [lmap {pin count} [lsort -stride 2 $pins] { string cat $pin " " $count }] ", "]]
}

set tie_count 0
set tie_loads 0
set tie_repeaters 0
set tie_depth 0
set tie_widest 0
set tie_largest 0
foreach net [tie_nets] {
    set tree [walk_tree $net]
    incr tie_count
    incr tie_loads [llength [dict get $tree sinks]]
    incr tie_repeaters [llength [dict get $tree repeaters]]
    set tie_depth [expr {max($tie_depth, [dict get $tree depth])}]
    set tie_widest [expr {max($tie_widest, [llength [net_loads $net]])}]
    set tie_largest [expr {max($tie_largest, [llength [dict get $tree repeaters]])}]
}
line [format "ties: %d cells, %d tied pins, %d repeaters behind them, depth %d" \
    $tie_count $tie_loads $tie_repeaters $tie_depth]
line [format "ties: most loads on one tie %d, most repeaters behind one tie %d" $tie_widest $tie_largest]

set faults [tie_faults]
dict for {name root} [static_roots] {
    lappend faults {*}[tree_faults $name $root]
}
foreach fault $faults {
    line "check: FAIL $fault"
}
if {![llength $faults]} {
    line "check: PASS depth, fanout and ties within their limits"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
if {$stage ni {scan_stitch static_nets detail_place}} {
    read_clocked_timing_setup
}
if {$stage eq "final"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/final_$corner.spef
    }
} elseif {$stage eq "global_route"} {
    set_route_adjustments
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc worst {kind corner args} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

line [format "%-12s %10s %10s" "reset ends" "recovery" "removal"]
foreach name $reset_ports {
    set pins [get_pins [dict get $sink_pins $name]]
    line [format "%-12s %10s %10s" $name [worst max slow -to $pins] [worst min fast -to $pins]]
}
foreach group {clk axil_clk asynchronous} {
    line [format "%-12s setup slow %s, hold fast %s" $group \
        [worst max slow -path_group $group] [worst min fast -path_group $group]]
}

# Slew and limits on the tree pins. scan_en is held by case analysis, which
# leaves its tree without slews, so it is freed for this check alone.
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/static_${stage}_electrical.rpt
set violators {}
set in [open $report_dir/static_${stage}_electrical.rpt]
foreach text [split [read $in] \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $text -> pin]} {
        dict set violators $pin 1
    }
}
close $in
dict for {name pins} $tree_pins {
    set slew 0.0
    set failing 0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
        if {[dict exists $violators $pin]} {
            incr failing
        }
    }
    line [format "%-12s worst slew %.3f ns at the slow corner, %d pins over a limit" $name $slew $failing]
}
set_case_analysis 0 [get_ports $scan_enable_port]

# ------------------------------------------------------------------------------
# Repair buffers
# ------------------------------------------------------------------------------
# Every tree of repeaters that holds a rebuffer cell is traced back to the
# cell or port that drives it and sorted by what it serves: more sinks than
# the fanout limit, a sink far from the driver, a sink on a path within the
# timing margin, or none of these.
set long_um      300.0
set margin_ns    1.0
set trees {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set here $inst
    while {1} {
        set net [[signal_pin $here input] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $kinds [[[$driver getInst] getMaster] getName]]} break
        set here [$driver getInst]
    }
    if {[dict exists $trees [$net getName]]} continue
    set tree [walk_tree $net]
    set rebuffers 0
    foreach repeater [dict get $tree repeaters] {
        if {[string match rebuffer* [$repeater getName]]} {
            incr rebuffers
        }
    }
    if {$driver eq "NULL"} {
        set source "port [[lindex [$net getBTerms] 0] getName]"
        set unit ports
    } else {
        set source "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
        set unit [lindex [split [[$driver getInst] getName] .] 0]
        regsub {_[0-9]+$} $unit {} unit
        if {![string match u_* $unit]} {
            set unit top
        }
    }
    set from [driver_location $net]
    set far 0
    set slack Inf
    set pins {}
    foreach sink [dict get $tree sinks] {
        set iterm [lindex $sink 0]
        set far [expr {max($far, [distance $from [pin_location $iterm]])}]
        set pin_slack [get_property [get_pins [$iterm getName]] slack_max]
        if {$pin_slack ne "INF"} {
            set slack [expr {min($slack, $pin_slack)}]
        }
        dict incr pins [[$iterm getMTerm] getName]
    }
    set count [llength [dict get $tree sinks]]
    if {$count > $static_fanout} {
        set kind "high fanout"
    } elseif {[dbu_to_um $far] > $long_um} {
        set kind "long wire"
    } elseif {$slack < $margin_ns} {
        set kind "timing"
    } else {
        set kind "other"
    }
    dict set trees [$net getName] [list $kind $unit $rebuffers $count [dbu_to_um $far] $slack $source $pins]
}

set by_kind {}
set by_unit {}
foreach {net record} $trees {
    lassign $record kind unit rebuffers
    dict incr by_kind "$kind trees"
    dict incr by_kind $kind $rebuffers
    dict incr by_unit "$unit\t$kind" $rebuffers
}
line [format "rebuffer cells: %d in %d trees" \
    [tcl::mathop::+ 0 {*}[lmap {net record} $trees { lindex $record 2 }]] [dict size $trees]]
line [format "%-12s %8s %9s" kind trees rebuffers]
foreach kind {"high fanout" "long wire" "timing" "other"} {
    set count [expr {[dict exists $by_kind "$kind trees"] ? [dict get $by_kind "$kind trees"] : 0}]
    set cells [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
    line [format "%-12s %8d %9d" $kind $count $cells]
}
foreach {key cells} [lsort -stride 2 -integer -decreasing -index 1 $by_unit] {
    lassign [split $key \t] unit kind
    line [format "unit %-22s %-12s %6d" $unit $kind $cells]
}
line "largest trees: rebuffers, sinks, farthest sink um, worst slack ns, driver, sink pins"
set largest [lsort -integer -decreasing -index 2 [dict values $trees]]
foreach record [lrange $largest 0 19] {
    lassign $record kind unit rebuffers count far slack source pins
    line [format "  %4d %5d %6.0f %6.2f %s: %s" $rebuffers $count $far $slack $source \
        [join [lmap {pin n} [lrange [lsort -stride 2 -integer -decreasing -index 1 $pins] 0 5] { string cat $pin " " $n }] ", "]]
}

close $out
if {[llength $faults]} {
    exit 1
}
