# ==============================================================================
# macros.tcl : SRAM placement by query, halos and row cutting
# ==============================================================================
# Arrangement, from the north edge down:
#   north row       slot buffer, combine banks 0 and 1, R0 with pins south
#   central column  combine banks 3 over 4 and 5 over 6, back-to-back pairs
#   east column     turbo banks 0 over 2 and 1 over 3, each pair facing a
#                   SISO band, the two pairs back to back
#   south row       context table at the west corner and combine bank 2 east of
#                   the clock pins, MX with pins north
# The interior combiner pairs share one column and the turbo banks stand in one
# column. Two columns of combiner banks (1,609 um) beside two of turbo banks
# (1,446 um) and their channels would leave the west units a strip of under
# 500 um in a core about 3.5 mm wide.

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
load_stage floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [dbu_to_um [$core xMin]]
set core_ly [dbu_to_um [$core yMin]]
set core_ux [dbu_to_um [$core xMax]]
set core_uy [dbu_to_um [$core yMax]]
set center_x [expr {($core_lx + $core_ux) / 2}]
set center_y [expr {($core_ly + $core_uy) / 2}]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
proc macro_group {pattern count} {
    set found {}
    foreach inst [find_instances $pattern] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "macros: $pattern matches [llength $found] macros, $count expected"
    }
    return $found
}

set slot_buffer   [lindex [macro_group $slot_buffer_pattern 1] 0]
set context_table [lindex [macro_group $context_table_pattern 1] 0]
set combine_banks [macro_group $combine_bank_pattern 7]
set turbo_banks   [macro_group $turbo_bank_pattern 4]

proc width_of  {inst} { dbu_to_um [[$inst getMaster] getWidth] }
proc height_of {inst} { dbu_to_um [[$inst getMaster] getHeight] }

# Lower left corners snap to the site and row grid of the core
proc snap {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

set placements {}
proc put {inst x y orient} {
    set x [snap $x $::core_lx $::site_width_um]
    set y [snap $y $::core_ly $::row_height_um]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    lappend ::placements $inst
}

# ------------------------------------------------------------------------------
# North row
# ------------------------------------------------------------------------------
set x $core_lx
foreach inst [list $slot_buffer [lindex $combine_banks 0] [lindex $combine_banks 1]] {
    put $inst $x [expr {$core_uy - [height_of $inst]}] R0
    set x [expr {$x + [width_of $inst] + $macro_channel_um}]
}

# ------------------------------------------------------------------------------
# South row
# ------------------------------------------------------------------------------
# Combine bank 2 starts east of the middle, so that the clock pins at the
# middle of the south edge and the register interface have open edge.
set bank [lindex $combine_banks 2]
put $context_table $core_lx $core_ly MX
put $bank [expr {$center_x + $south_pin_half_um}] $core_ly MX

# ------------------------------------------------------------------------------
# Central column
# ------------------------------------------------------------------------------
set bank_width  [width_of [lindex $combine_banks 3]]
set bank_height [height_of [lindex $combine_banks 3]]
set column_x    [expr {$center_x - $bank_width / 2}]
set pair_height [expr {2 * $bank_height + $macro_channel_um}]
set upper_pair  [expr {$center_y + $combiner_band_um / 2}]
set lower_pair  [expr {$center_y - $combiner_band_um / 2 - $pair_height}]
foreach {upper lower} [lrange $combine_banks 3 6] base [list $upper_pair $lower_pair] {
    put $lower $column_x $base R0
    put $upper $column_x [expr {$base + $bank_height + $macro_channel_um}] MX
}

# ------------------------------------------------------------------------------
# East column
# ------------------------------------------------------------------------------
set turbo_width  [width_of [lindex $turbo_banks 0]]
set turbo_height [height_of [lindex $turbo_banks 0]]
set turbo_x      [expr {$core_ux - $turbo_width}]
set stack_height [expr {4 * $turbo_height + 2 * $siso_band_um + $macro_channel_um}]
set y            [expr {$center_y + $stack_height / 2}]
foreach {facing_down facing_up} [list [lindex $turbo_banks 0] [lindex $turbo_banks 2] \
                                      [lindex $turbo_banks 1] [lindex $turbo_banks 3]] {
    set y [expr {$y - $turbo_height}]
    put $facing_down $turbo_x $y R0
    set y [expr {$y - $siso_band_um - $turbo_height}]
    put $facing_up $turbo_x $y MX
    set y [expr {$y - $macro_channel_um}]
}

# ------------------------------------------------------------------------------
# Legality
# ------------------------------------------------------------------------------
# Each macro must lie in the core and clear of every other macro's halo.
set halo [um_to_dbu $macro_halo_um]
foreach inst $placements {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
}
foreach inst $placements {
    set box [$inst getBBox]
    foreach other $placements {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] + $halo && [$box xMax] > [$near xMin] - $halo &&
            [$box yMin] < [$near yMax] + $halo && [$box yMax] > [$near yMin] - $halo} {
            error "macros: [$inst getName] lies inside the halo of [$other getName]"
        }
    }
}
if {[llength $placements] != [llength [macro_group * 13]]} {
    error "macros: [llength $placements] of 13 macros placed"
}

# ------------------------------------------------------------------------------
# Halos and rows
# ------------------------------------------------------------------------------
# The kit has no tap cells, so the rows are only cut around the macros.
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

save_stage macros
