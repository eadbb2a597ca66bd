# ==============================================================================
# floorplan.tcl : outline, rows and tracks from the netlist's area
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
read_layout_views
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_timing_setup

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------
# Every flop is counted at the area of its scan twin, as the swap comes later.
set block      [ord::get_db_block]
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Spare clusters, which spares.tcl places on a grid over the core, count too,
# and so do the fields of richer clusters where the known late changes sit.
# A cluster's tie cells each take the tie load limit of data inputs, and
# every clock input has a tie of its own.
proc cluster_area {cells} {
    set db [ord::get_db]
    set area 0.0
    set data_inputs  0
    set clock_inputs 0
    foreach {kind name count} $cells {
        set master [$db findMaster $name]
        set area [expr {$area + $count * [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getSigType] eq "CLOCK"} {
                incr clock_inputs $count
            } else {
                incr data_inputs $count
            }
        }
    }
    set tie [$db findMaster [dict get $::tie_cells low]]
    set ties [expr {int(ceil(double($data_inputs) / $::static_tie_loads)) + $clock_inputs}]
    expr {$area + $ties * [dbu_to_um [$tie getWidth]] * [dbu_to_um [$tie getHeight]]}
}
set cluster_area [cluster_area $spare_cells]
set field_area   0.0
foreach {field pattern columns rows} $spare_fields {
    set field_area [expr {$field_area + $columns * $rows * [cluster_area $spare_field_cells]}]
}

proc spare_area {width height cluster_area} {
    set columns [expr {2 * int(ceil($width / (2.0 * $::spare_pitch_um)))}]
    set rows    [expr {max(1, round($height / $::row_height_um / $::spare_pitch_rows))}]
    expr {$columns * $rows * $cluster_area + $::field_area}
}

if {[llength $core_size_um]} {
    lassign $core_size_um core_width core_height
} else {
    set spares 0.0
    for {set pass 0} {$pass < 4} {incr pass} {
        set core_area   [expr {($cell_area + $macro_area + $spares) / $target_utilization}]
        set core_width  [expr {sqrt($core_area * $aspect_ratio)}]
        set core_height [expr {$core_width / $aspect_ratio}]
        set spares      [spare_area $core_width $core_height $cluster_area]
    }
}
set spares [spare_area $core_width $core_height $cluster_area]
puts [format "floorplan: spare clusters of %.1f um2 and fields of %.0f um2, %.0f um2 in all, %.3f utilization with them" \
    $cluster_area $field_area $spares [expr {($cell_area + $macro_area + $spares) / ($core_width * $core_height)}]]
# A frozen size is a whole number of sites and rows, which the division
# can miss by a rounding error, so a thousandth of a site is forgiven.
set sites [expr {int(ceil($core_width / $site_width_um - 0.001))}]
set rows  [expr {int(ceil($core_height / $row_height_um - 0.001))}]

puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2, core %d sites x %d rows (%.2f x %.2f um)" \
    $cell_area $macro_area $sites $rows [expr {$sites * $site_width_um}] [expr {$rows * $row_height_um}]]

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
lassign $core_margin_um bottom top left right
set core_ux [expr {$left + $sites * $site_width_um}]
set core_uy [expr {$bottom + $rows * $row_height_um}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_ux + $right}] [expr {$core_uy + $top}]] \
    -core_area [list $left $bottom $core_ux $core_uy]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
# Offsets put the tracks in step with the core's corner, so that cell pins and
# macro pins on the site grid fall on tracks.
set die  [$block getDieArea]
set core [$block getCoreArea]
foreach {layer x_pitch y_pitch} $track_pitches {
    set x_offset [expr {fmod([dbu_to_um [expr {[$core xMin] - [$die xMin]}]], $x_pitch)}]
    set y_offset [expr {fmod([dbu_to_um [expr {[$core yMin] - [$die yMin]}]], $y_pitch)}]
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}
run_hook after_tracks

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------
# Each cell counts for the top-level instance that its name starts with.
# Clock-gated flops are those whose clock comes from a gate's GCLK.
set units {
    u_ingress u_channel_estimator u_frequency_loop u_combiner
    u_turbo_decoder u_stream_output u_register_file
}
set count {}
set area {}
foreach unit [concat $units other] {
    dict set count $unit 0
    dict set area $unit 0.0
}
set flops 0
set gated 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit other
    set prefix [lindex [split [$inst getName] .] 0]
    if {$prefix in $units} {
        set unit $prefix
    }
    dict incr count $unit
    dict set area $unit [expr {[dict get $area $unit] + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[dict exists $scan_twin [$master getName]]} {
        incr flops
        set clock [[$inst findITerm CLK] getNet]
        foreach iterm [$clock getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
                incr gated
            }
        }
    }
}

file mkdir $build_dir/reports
set out [open $build_dir/reports/cells_by_unit.rpt w]
puts $out [format "%-22s %8s %12s" unit cells "area um2"]
set total 0
foreach unit [concat $units other] {
    puts $out [format "%-22s %8d %12.0f" $unit [dict get $count $unit] [dict get $area $unit]]
    incr total [dict get $count $unit]
}
puts $out [format "%-22s %8d %12.0f" total $total [tcl::mathop::+ {*}[dict values $area]]]
puts $out [format "flops %d, behind a clock gate %d (%.1f%%)" $flops $gated [expr {$flops ? 100.0 * $gated / $flops : 0}]]
close $out

save_stage floorplan 1
