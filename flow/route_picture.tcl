# ==============================================================================
# route_picture.tcl : routed floorplan with units and macros marked
# ==============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen. The environment names the
# DEF and the picture.

source [file join [file dirname [info script]] common.tcl]

read_layout_views
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# The viewer gives each highlight group a fixed colour, which the legend
# repeats.
set units {
    u_ingress             4  #ff0000
    u_channel_estimator   1  #ffff00
    u_frequency_loop      2  #00ffff
    u_combiner            3  #ff00ff
    u_turbo_decoder       0  #00ff00
    u_stream_output       6  #800080
    u_register_file       7  #0000ff
    u_allocation_control  5  #008000
}

foreach {prefix group colour} $units {
    set cell_count($prefix) 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set prefix [string range $name 0 [expr {[string first . $name] - 1}]]
    if {[info exists cell_count($prefix)]} {
        incr cell_count($prefix)
    }
}
foreach {prefix group colour} $units {
    if {$cell_count($prefix) == 0} {
        error "route_picture: unit $prefix has no cells in $::env(LAYOUT_DEF)"
    }
    puts [format "%-22s %6d cells  group %d" $prefix $cell_count($prefix) $group]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    error "route_picture: no macros in $::env(LAYOUT_DEF)"
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set die_left   [dbu_to_um [$die xMin]]
set die_bottom [dbu_to_um [$die yMin]]

# Legend below the die, two rows of four
set legend_columns  4
set legend_row_um   90.0
set legend_column_um [expr {[dbu_to_um [$die dx]] / $legend_columns}]
set area [list $die_left [expr {$die_bottom - 3 * $legend_row_um}] \
               [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]]

# Routing and the cell classes are hidden. Highlights are drawn all the same,
# which leaves the units' cells and the macro outlines.
set hidden {}

# Only routing and cut layers have display controls
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden -display_option [list Layers/[$layer getName] false]
    }
}
foreach option {
    Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/names
    Instances/StdCells/Combinational Instances/StdCells/Sequential
    {Instances/StdCells/Level shifter}
    {Instances/StdCells/Clock tree/Buffer/Inverter}
    {Instances/StdCells/Clock tree/Clock gate}
    {Instances/StdCells/Buffers/Inverters/Timing opt.}
    Instances/StdCells/Buffers/Inverters/Netlist
    {Instances/Physical/Fill cell} Instances/Physical/Endcap
    Instances/Physical/Welltap Instances/Physical/Antenna
    {Instances/Physical/Tie high/low}
} {
    lappend hidden -display_option [list $option false]
}

# Highlights and labels need the viewer, and the drawing runs inside it
file delete $::env(LAYOUT_PICTURE)
gui::show {
    foreach {prefix group colour} $units {
        select -type Inst -name $prefix.* -highlight $group
    }
    gui::clear_selections

    foreach inst $macros {
        set box [$inst getBBox]
        set centre [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        add_label -position $centre -anchor center -color white -size 10 [$inst getName]
    }

    set index 0
    foreach {prefix group colour} $units {
        set x [expr {$die_left + ($index % $legend_columns) * $legend_column_um + 20.0}]
        set y [expr {$die_bottom - ($index / $legend_columns + 1) * $legend_row_um}]
        add_label -position [list $x $y] -anchor {left center} -color $colour -size 12 \u2588\u2588
        add_label -position [list [expr {$x + 110.0}] $y] -anchor {left center} -color white -size 12 $prefix
        incr index
    }

    save_image -area $area -resolution $picture_um_per_pixel {*}$hidden $::env(LAYOUT_PICTURE)
} false

if {![file exists $::env(LAYOUT_PICTURE)]} {
    error "route_picture: no picture written to $::env(LAYOUT_PICTURE)"
}
