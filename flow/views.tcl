# ==============================================================================
# views.tcl : hand-off views of a routed revision
# ==============================================================================
# VIEWS_STEP names the step of the session, VIEWS_CORNER or VIEWS_MODE its
# corner or mode.

source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
set step      $::env(VIEWS_STEP)
if {[info exists ::env(VIEWS_THREADS)] && $::env(VIEWS_THREADS) ne ""} {
    set thread_count $::env(VIEWS_THREADS)
}
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Cell Liberty and macro view suffix of each corner. The extraction rules are
# nominal, so the typical corner keeps a capacitance factor of 1.0.
set view_corners [dict create \
    slow [list $slow_liberty [dict get $corner_suffix slow]] \
    typ  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib _typ_1p20V_25C.lib] \
    fast [list $fast_liberty [dict get $corner_suffix fast]]]
set view_capacitance [dict merge {typ 1} $corner_capacitance]
set constraints_dir [file dirname $flow_sdc]

proc read_corner_views {corner} {
    lassign [dict get $::view_corners $corner] cells suffix
    read_liberty $cells
    foreach master $::macro_masters {
        read_liberty [macro_view $master lib $suffix]
    }
}

proc view_file {name} {
    return $::views_dir/$name
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set failures 0
proc judge {view ok detail} {
    if {$ok} {
        puts [format "PASS %-22s %s" $view $detail]
    } else {
        puts [format "FAIL %-22s %s" $view $detail]
        incr ::failures
    }
}

proc verdict {} {
    if {$::failures} {
        error "views: $::failures check(s) failed"
    }
    puts "views: all checks passed"
}

proc file_head {path size} {
    set in [open $path rb]
    set head [read $in $size]
    close $in
    return $head
}

# Clock-to-output and setup of every pin by its clock, the late value at the
# first index of each table. Groups with an sdf_cond hold early times.
proc liberty_figures {path} {
    set figures [dict create]
    set in [open $path]
    set pin ""
    set group ""
    set table 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set group [dict create related "" type "" early 0]
            continue
        }
        if {$group eq ""} continue
        if {[regexp {related_pin : "([^"]+)"} $line -> related]} {
            dict set group related $related
        } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
            dict set group type $type
        } elseif {[regexp {^\s*sdf_cond} $line]} {
            dict set group early 1
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line]} {
            set table 1
        } elseif {$table && [regexp {values\("([^,"]+)} $line -> value]} {
            set table 0
            set kind [dict get $group type]
            if {$kind ni {rising_edge setup_rising} || [dict get $group early]} continue
            if {![string is double -strict $value]} {
                error "views: no number in '$line' of $path"
            }
            set key [list [dict get $group related] $kind $pin]
            if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                dict set figures $key $value
            }
        }
    }
    close $in
    return $figures
}

proc worst_figure {figures clock kind} {
    set worst ""
    dict for {key value} $figures {
        lassign $key related type pin
        if {$related ne $clock || $type ne $kind} continue
        if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value $pin]
        }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
switch -- $step {
    abstract {
        read_db $build_dir/final.odb

        # Every layer that the block uses is blocked over the whole die, so
        # the chip can cross it on TopMetal2 alone.
        write_abstract_lef -bloat_occupied_layers [view_file $design_top.lef]
    }

    extract {
        read_corner_views typ
        read_db $build_dir/final.odb

        extract_parasitics -ext_model_file $extraction_rules
        write_spef [view_file ${design_top}_typ.spef]
    }

    liberty {
        set corner $::env(VIEWS_CORNER)
        if {![dict exists $view_corners $corner]} {
            error "views: no corner '$corner'"
        }

        # The model would count the ports' driving cell into every arc, and the
        # chip times its own drivers again. The func constraints are therefore
        # copied without their set_driving_cell lines, to a folder per corner.
        set sdc_dir [view_file work/$corner]
        file mkdir $sdc_dir
        set removed 0
        foreach source [glob $constraints_dir/*.sdc] {
            set in [open $source]
            set lines [split [read $in] \n]
            close $in
            set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
            incr removed [expr {[llength $lines] - [llength $kept]}]
            set out [open $sdc_dir/[file tail $source] w]
            puts -nonewline $out [join $kept \n]
            close $out
        }
        if {!$removed} {
            error "views: no set_driving_cell line in $constraints_dir"
        }
        puts "views: $removed set_driving_cell line(s) left out"

        # With several corners loaded, the fast model can take the slow
        # corner's clock-to-output, so each corner has a session of its own.
        read_corner_views $corner
        read_db $build_dir/final.odb
        set ::clock_tree_built 1
        read_sdc $sdc_dir/[file tail $flow_sdc]
        source $platform_dir/setRC.tcl
        read_spef [view_file ${design_top}_$corner.spef]

        write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
            [view_file ${design_top}_$corner.lib]
    }

    sdc {
        set mode $::env(VIEWS_MODE)

        # Port budgets refer to a register clock pin chosen by the arrivals
        # at the slow corner.
        read_corner_views slow
        read_db $build_dir/final.odb
        set ::clock_tree_built 1
        read_sdc $constraints_dir/$mode.sdc
        source $platform_dir/setRC.tcl
        read_spef [view_file ${design_top}_slow.spef]

        write_sdc [view_file $design_top.$mode.sdc]
    }

    check_abstract {
        # GDS
        set gds [view_file $design_top.gds]
        binary scan [file_head $gds 4] H* record
        judge gds [expr {[file size $gds] == [file size $build_dir/final.gds] && $record eq "00060002"}] \
            "[file size $gds] bytes, first record $record"

        # LEF
        read_lef $tech_lef
        read_lef [view_file $design_top.lef]
        set master [[ord::get_db] findMaster $design_top]
        judge lef [expr {$master ne "NULL"}] "macro $design_top"
        if {$master eq "NULL"} verdict
        set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
        judge lef [expr {[$master getType] eq "BLOCK" && [$master getWidth] > 0 && [$master getHeight] > 0}] \
            "class [$master getType], [expr {[$master getWidth] / $micron}] x [expr {[$master getHeight] / $micron}] um"

        set lef_pins {}
        set pin_layers {}
        set supplies {}
        set supply_layers {}
        foreach term [$master getMTerms] {
            set layers {}
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
            if {[$term getSigType] in {POWER GROUND}} {
                lappend supplies [$term getName]
                lappend supply_layers {*}$layers
            } else {
                lappend lef_pins [$term getName]
                lappend pin_layers {*}$layers
            }
        }
        set pin_layers [lsort -unique $pin_layers]
        set supply_layers [lsort -unique $supply_layers]
        judge lef [expr {[llength $lef_pins] > 0 &&
                         $pin_layers eq [lsort -unique [list $pin_layer_horizontal $pin_layer_vertical]]}] \
            "[llength $lef_pins] signal pins on $pin_layers"
        judge lef [expr {[lsort $supplies] eq {VDD VSS} && $supply_layers eq $strap_layer}] \
            "supplies $supplies on $supply_layers"
        set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
        judge lef [expr {$pin_layer_horizontal in $blocked && $pin_layer_vertical in $blocked &&
                         $strap_layer in $blocked}] \
            "blocked layers $blocked"

        # Liberty
        set arcs {}
        set late {}
        foreach corner [dict keys $view_corners] {
            set path [view_file ${design_top}_$corner.lib]
            read_liberty $path
            set cell [get_lib_cells -quiet ${design_top}_$corner/$design_top]
            judge liberty_$corner [expr {[llength $cell] == 1}] "cell $design_top in library ${design_top}_$corner"
            if {[llength $cell] != 1} continue

            set lib_pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
            judge liberty_$corner [expr {[lsort $lib_pins] eq [lsort $lef_pins]}] \
                "[llength $lib_pins] pins, the LEF's signal pins"

            set roles [dict create]
            set signature {}
            foreach arc [$cell timing_arc_sets] {
                set from [[$arc from] name]
                dict incr roles "$from [$arc role]"
                lappend signature "$from [[$arc to] name] [$arc role]"
            }
            dict set arcs $corner [lsort $signature]
            foreach clock $clock_ports {
                set counts [lmap role {setup hold {Reg Clk to Q}} {
                    expr {[dict exists $roles "$clock $role"] ? [dict get $roles "$clock $role"] : 0}
                }]
                judge liberty_$corner [expr {0 ni $counts}] "$clock arcs: setup, hold, clock-to-output $counts"
            }

            set figures [liberty_figures $path]
            foreach clock $clock_ports {
                set output [worst_figure $figures $clock rising_edge]
                set input  [worst_figure $figures $clock setup_rising]
                judge liberty_$corner [expr {$output ne "" && $input ne ""}] \
                    "$clock worst clock-to-output $output, setup $input ns"
                dict set late $corner $clock [lindex $output 0]
            }
        }
        judge liberty [expr {[dict size $arcs] == 3 && [llength [lsort -unique [dict values $arcs]]] == 1}] \
            "same arcs at every corner"
        foreach clock $clock_ports {
            set times [lmap corner {slow typ fast} {
                expr {[dict exists $late $corner $clock] ? [dict get $late $corner $clock] : ""}
            }]
            lassign $times slow typ fast
            judge liberty [expr {"" ni $times && $slow > $typ && $typ > $fast}] \
                "$clock clock-to-output slow $slow > typ $typ > fast $fast ns"
        }

        verdict
    }

    check_netlist {
        # SPEF heads
        dict for {corner factor} $view_capacitance {
            set head [file_head [view_file ${design_top}_$corner.spef] 4096]
            set unit missing
            regexp {\*C_UNIT ([0-9.]+) PF} $head -> unit
            judge spef_$corner [expr {[string first "*DESIGN \"$design_top\"" $head] >= 0 &&
                                      [string is double -strict $unit] && $unit == $factor}] \
                "design $design_top, capacitance unit $unit pF, factor $factor"
        }

        # Netlist, linked from Liberty alone
        read_corner_views slow
        read_verilog [view_file $design_top.v]
        link_design $design_top
        set instances [llength [get_cells *]]
        set fillers [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]]
        judge netlist [expr {$instances > 0 && $fillers == 0}] "$instances instances, $fillers fill cells"

        # Parasitics. A net that a file lacks keeps those of the file before,
        # so each file is read on a design linked anew. Unused SRAM outputs
        # drive no net and have none.
        foreach corner [dict keys $view_corners] {
            link_design $design_top
            read_spef [view_file ${design_top}_$corner.spef]
            with_output_to_variable text { report_parasitic_annotation -report_unannotated }
            set missing ""
            set partial ""
            set names {}
            foreach line [split $text \n] {
                if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> missing]} continue
                if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} continue
                if {[regexp {^\s+(\S+)$} $line -> name]} {
                    lappend names $name
                } elseif {[string trim $line] ne ""} {
                    set missing ""
                    break
                }
            }
            set parsed [expr {$missing ne "" && $partial ne "" && [llength $names] == $missing + $partial}]
            set loaded 0
            foreach name $names {
                set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
                if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
                    incr loaded
                }
            }
            judge spef_$corner [expr {$parsed && $loaded == 0 && $partial == 0}] \
                [expr {$parsed ? "$missing unannotated drivers, $loaded of them with loads, $partial in part"
                               : "annotation report not read"}]
        }

        # Constraints
        foreach mode {func shift} {
            link_design $design_top
            read_spef [view_file ${design_top}_slow.spef]
            read_sdc [view_file $design_top.$mode.sdc]
            set propagated [lmap clock $clock_ports {
                expr {[llength [get_clocks -quiet $clock]] && [get_property [get_clocks $clock] is_propagated]}
            }]
            # Nothing constrained reads as an infinite slack
            set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
            set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
            judge sdc_$mode [expr {0 ni $propagated && $setup < 1e3 && $hold < 1e3}] \
                [format "clocks %s propagated, setup %.3f ns, hold %.3f ns at the slow corner" \
                    $clock_ports $setup $hold]
        }

        verdict
    }

    default {
        error "views: no step '$step'"
    }
}
