# ==============================================================================
# pins.tcl : port placement by interface and edge
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
load_stage macros

set block [ord::get_db_block]
set die   [$block getDieArea]
set halo  [um_to_dbu $macro_halo_um]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    lsort -unique $names
}

proc macro_box {pattern} {
    set inst [lindex [find_instances $pattern] 0]
    $inst getBBox
}

# ------------------------------------------------------------------------------
# West edge: resource elements
# ------------------------------------------------------------------------------
# Between the context table at the south-west corner and the slot buffer at
# the north-west corner, whose bodies close the edge behind them.
set low  [dbu_to_um [expr {[[macro_box $context_table_pattern] yMax] + $halo}]]
set high [dbu_to_um [expr {[[macro_box $slot_buffer_pattern] yMin] - $halo}]]
set_io_pin_constraint -pin_names [port_names re_*] -region left:$low-$high -group -order

# ------------------------------------------------------------------------------
# East edge: decoded stream
# ------------------------------------------------------------------------------
# In the upper SISO band, between turbo banks 0 and 2
set banks [find_instances $turbo_bank_pattern]
set low  [dbu_to_um [expr {[[[lindex $banks 2] getBBox] yMax] + $halo}]]
set high [dbu_to_um [expr {[[[lindex $banks 0] getBBox] yMin] - $halo}]]
set_io_pin_constraint -pin_names [port_names m_axis_*] -region right:$low-$high -group -order

# ------------------------------------------------------------------------------
# South edge: clocks
# ------------------------------------------------------------------------------
set middle [dbu_to_um [expr {([$die xMin] + [$die xMax]) / 2}]]
set bottom [dbu_to_um [$die yMin]]
set offset 0.0
foreach port $clock_ports {
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list [expr {$middle + $offset}] $bottom] \
        -force_to_die_boundary
    set offset [expr {$offset + $clock_pin_gap_um}]
}

# ------------------------------------------------------------------------------
# South edge: register interface, resets and scan
# ------------------------------------------------------------------------------
# Between the context table and combine bank 2, on both sides of the clocks
set low  [dbu_to_um [expr {[[macro_box $context_table_pattern] xMax] + $halo}]]
set bank [lindex [find_instances $combine_bank_pattern] 2]
set high [dbu_to_um [expr {[[$bank getBBox] xMin] - $halo}]]
set_io_pin_constraint -pin_names [port_names {s_axil_* rst_n axil_rst_n}] -region bottom:$low-$high
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:$low-$high

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set constrained [port_names {re_* m_axis_* s_axil_* scan_* rst_n axil_rst_n clk axil_clk}]
set free {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $constrained} {
        lappend free [$bterm getName]
    }
}
if {[llength $free]} {
    error "pins: no edge for [join $free]"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage pins
