# ==============================================================================
# grid.tcl : power grid on Metal5 and TopMetal1
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
load_stage pins

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The rails reach the TopMetal1 straps through full via stacks, so no strap is
# drawn on Metal2 to Metal4.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width_um \
    -pitch $strap_pitch_um -offset $strap_offset_um
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# Metal5 stripes cross the upright Metal4 supply pins of each macro and meet
# the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins
add_pdn_stripe -grid sram -layer $macro_stripe_layer -width $macro_stripe_width_um \
    -pitch $macro_stripe_pitch_um -offset [expr {$macro_stripe_pitch_um / 2}]
add_pdn_connect -grid sram -layers [list Metal4 $macro_stripe_layer]
add_pdn_connect -grid sram -layers [list $macro_stripe_layer $strap_layer]

pdngen

save_stage grid
