# ==============================================================================
# detail_place.tcl : port buffers, electrical repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
load_stage spares

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Clock ports and the scan controls under case analysis get no port buffer.
# The trees of scan_en and the resets are held as their stage built them.
buffer_ports
repair_design

repair_timing -setup -setup_margin $setup_margin_ns

# Timing repair moves and resizes cells, which can break slew and load limits
repair_design

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
cap_density $spare_pattern $spare_density_pct
detailed_placement
improve_placement

# Legalization moves some cells far from where repair put them. A second round
# of repair on the legal placement mends the paths that this lengthened.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ns
detailed_placement
check_placement

save_stage detail_place 1
