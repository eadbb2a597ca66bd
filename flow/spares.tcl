# ==============================================================================
# spares.tcl : fixed clusters of spare cells on a grid
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
load_stage static_nets

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [um_to_dbu $site_width_um]
set row   [um_to_dbu $row_height_um]

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
# Gates stand in the order of the settings. Their inputs are taken in runs of
# the tie load limit, and the tie cell of each run stands just before the
# first gate of the run that is not yet in the row, so every tie sits beside
# its loads. A clock pin takes a tie cell of its own, so the change that
# later moves it onto a clock-gate leaf leaves the tie nets of the data pins
# as they are. Returns the cells in row order, {name master}, the data and
# clock pins of each tie, and the row's width.
proc cluster_layout {cells} {
    set gates {}
    foreach {kind name count} $cells {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        for {set index 1} {$index <= $count} {incr index} {
            lappend gates [list ${kind}_$index $master]
        }
    }

    set pins {}
    set clock_pins {}
    foreach gate $gates {
        lassign $gate name master
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getSigType] eq "CLOCK"} {
                lappend clock_pins [list $name [$mterm getName]]
            } else {
                lappend pins [list $name [$mterm getName]]
            }
        }
    }

    set runs {}
    for {set first 0} {$first < [llength $pins]} {incr first $::static_tie_loads} {
        lappend runs [lrange $pins $first [expr {$first + $::static_tie_loads - 1}]]
    }
    foreach pin $clock_pins {
        lappend runs [list $pin]
    }

    set tie_master [[ord::get_db] findMaster [dict get $::tie_cells low]]
    set layout {}
    set tie_loads {}
    set placed {}
    foreach run $runs {
        set tie tie[expr {[dict size $tie_loads] + 1}]
        lappend layout [list $tie $tie_master]
        dict set tie_loads $tie $run
        foreach pin $run {
            set name [lindex $pin 0]
            if {[dict exists $placed $name]} continue
            dict set placed $name 1
            lappend layout [lsearch -inline -index 0 $gates $name]
        }
    }

    set width 0
    foreach item $layout {
        incr width [[lindex $item 1] getWidth]
    }
    list $layout $tie_loads $width
}

# ------------------------------------------------------------------------------
# Legal spots
# ------------------------------------------------------------------------------
# The rows are cut around the macros and their halos, so any stretch of a
# row is clear of them. Stretches that a cluster already holds are taken out.
set segments {}
foreach core_row [$block getRows] {
    set box [$core_row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$core_row getOrient]]
}
set taken {}

proc free_spans {low high used} {
    set spans {}
    foreach interval [lsort -integer -index 0 $used] {
        lassign $interval from to
        if {$from > $low} {
            lappend spans [list $low [expr {min($from, $high)}]]
        }
        set low [expr {max($low, $to)}]
    }
    if {$low < $high} {
        lappend spans [list $low $high]
    }
    return $spans
}

# The row stretch nearest to the wanted lower-left corner, in x and y
proc nearest_spot {x y width} {
    set best {}
    set best_cost Inf
    foreach segment $::segments {
        lassign $segment row_y low high orient
        set rise [expr {abs($row_y - $y)}]
        if {$rise >= $best_cost} continue
        set used [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
        foreach span [free_spans $low $high $used] {
            lassign $span from to
            if {$to - $from < $width} continue
            set spot_x [expr {min(max($x, $from), $to - $width)}]
            set cost [expr {abs($spot_x - $x) + $rise}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $spot_x $row_y $orient]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no row has [dbu_to_um $width] um free"
    }
    return $best
}

# A cluster of the given layout at the free spot nearest to a wanted
# lower-left corner. Returns the distance that it stands off that corner.
proc place_cluster {prefix cluster want_x want_y} {
    lassign $cluster layout tie_loads width
    set block [ord::get_db_block]
    lassign [nearest_spot $want_x $want_y $width] x y orient
    dict lappend ::taken $y [list $x [expr {$x + $width}]]
    set shift [expr {abs($x - $want_x) + abs($y - $want_y)}]

    foreach item $layout {
        lassign $item name master
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
    }

    dict for {tie run} $tie_loads {
        set net [odb::dbNet_create $block ${prefix}_[string map {tie tied} $tie]]
        [[$block findInst ${prefix}_$tie] getFirstOutput] connect $net
        foreach pin $run {
            lassign $pin name mterm
            [[$block findInst ${prefix}_$name] findITerm $mterm] connect $net
        }
    }
    return $shift
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
set cluster    [cluster_layout $spare_cells]
set width      [lindex $cluster 2]
set columns    [expr {2 * int(ceil([dbu_to_um [$core dx]] / (2.0 * $spare_pitch_um)))}]
set core_rows  [expr {[$core dy] / $row}]
set grid_rows  [expr {max(1, round(double($core_rows) / $spare_pitch_rows))}]
set step_x     [expr {double([$core dx]) / $columns}]
set step_rows  [expr {double($core_rows) / $grid_rows}]
puts [format "spares: %d x %d clusters, pitch %.2f um by %.1f rows, %.2f um wide" \
    $columns $grid_rows [dbu_to_um $step_x] $step_rows [dbu_to_um $width]]

set moved 0
set farthest 0
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set centre_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set want_x [expr {[$core xMin] + round(($centre_x - $width / 2.0 - [$core xMin]) / $site) * $site}]
        set want_y [expr {[$core yMin] + int(($grid_row + 0.5) * $step_rows) * $row}]
        set shift [place_cluster spare_${column}_${grid_row} $cluster $want_x $want_y]
        if {$shift} {
            incr moved
            set farthest [expr {max($farthest, $shift)}]
        }
    }
}
puts [format "spares: %d clusters moved off their grid spot, the farthest by %.1f um" $moved [dbu_to_um $farthest]]

# ------------------------------------------------------------------------------
# Fields
# ------------------------------------------------------------------------------
# Each field is a small grid of field clusters, centred on the cells of its
# pattern as global placement left them, so that a known late change finds
# the kinds and counts that it needs beside the logic that it changes.
# Columns stand a cluster's width and a gap apart, rows the field's row
# pitch apart.
set field_cluster [cluster_layout $spare_field_cells]
set field_width   [lindex $field_cluster 2]
set field_step_x  [expr {$field_width + round([um_to_dbu $spare_field_gap_um] / double($site)) * $site}]
set field_step_y  [expr {$spare_field_pitch_rows * $row}]

# A field stays clear of the macros, their halos and three rows more, since
# the rows at an SRAM's pin edge carry its clock leaf and its buffers. A
# field that would reach into one moves to the nearest clear spot.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [um_to_dbu [expr {$macro_halo_um + 3 * $row_height_um}]]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc box_clear {x0 y0 x1 y1} {
    set core [[ord::get_db_block] getCoreArea]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 0
    }
    foreach keepout $::keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            return 0
        }
    }
    return 1
}

proc clear_offset {x0 y0 x1 y1} {
    set step_x [expr {$::site * round(2.0 * $::row / $::site)}]
    set step_y [expr {$::row * 2}]
    for {set reach 0} {$reach <= 200} {incr reach} {
        set best ""
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            foreach dy [lsort -unique [list [expr {$reach - abs($dx)}] [expr {abs($dx) - $reach}]]] {
                set ox [expr {$dx * $step_x}]
                set oy [expr {$dy * $step_y}]
                if {[box_clear [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]]} {
                    return [list $ox $oy]
                }
            }
        }
    }
    error "spares: no spot clear of the macros within [dbu_to_um [expr {200 * $step_y}]] um"
}

foreach {field pattern field_columns field_rows} $spare_fields {
    set cells [find_instances $pattern]
    if {![llength $cells]} {
        error "spares: no cell matches $pattern, the centre of field $field"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    set span_x   [expr {$field_columns * $field_step_x - ($field_step_x - $field_width)}]
    set span_y   [expr {($field_rows - 1) * $field_step_y + $row}]
    set first_x  [expr {[$core xMin] + round(($centre_x - $span_x / 2.0 - [$core xMin]) / $site) * $site}]
    set first_y  [expr {[$core yMin] + round(($centre_y - $span_y / 2.0 - [$core yMin]) / $row) * $row}]
    lassign [clear_offset $first_x $first_y [expr {$first_x + $span_x}] [expr {$first_y + $span_y}]] offset_x offset_y
    incr first_x $offset_x
    incr first_y $offset_y

    set farthest 0
    for {set column 0} {$column < $field_columns} {incr column} {
        for {set field_row 0} {$field_row < $field_rows} {incr field_row} {
            set want_x [expr {$first_x + $column * $field_step_x}]
            set want_y [expr {$first_y + $field_row * $field_step_y}]
            set shift [place_cluster spare_${field}_${column}_${field_row} $field_cluster $want_x $want_y]
            set farthest [expr {max($farthest, $shift)}]
        }
    }
    puts [format "spares: field %s of %d x %d clusters on %d cells, centred %.1f um off their centroid %.1f %.1f um, the farthest cluster %.1f um off its spot" \
        $field $field_columns $field_rows [llength $cells] [dbu_to_um [expr {abs($offset_x) + abs($offset_y)}]] \
        [dbu_to_um [expr {round($centre_x)}]] [dbu_to_um [expr {round($centre_y)}]] [dbu_to_um $farthest]]
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# Gates, ties and tie nets are held once wired, so that no repair sizes,
# merges, moves or removes them. The flop stays free, because the tree
# builder stops on a register under dont_touch.
foreach inst [find_instances spare_*] {
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set total_area 0.0
foreach kind [lsort -unique [concat [lmap {kind master count} [concat $spare_cells $spare_field_cells] { set kind }] tie]] {
    set cells [find_instances [expr {$kind eq "tie" ? "spare_*_tie*" : "spare_*_${kind}_*"}]]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    }
    set total_area [expr {$total_area + $area}]
    puts [format "spares: %-6s %-18s %5d cells %9.1f um2" $kind \
        [[[lindex $cells 0] getMaster] getName] [llength $cells] $area]
}
set field_count 0
foreach {field pattern field_columns field_rows} $spare_fields {
    incr field_count [expr {$field_columns * $field_rows}]
}
puts [format "spares: %d cells in %d grid clusters and %d field clusters, %.1f um2" \
    [llength [find_instances spare_*]] [expr {$columns * $grid_rows}] $field_count $total_area]

save_stage spares
