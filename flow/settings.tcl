# ==============================================================================
# settings.tcl : layout settings of npusch_rx by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------
set design_top      npusch_rx
set build_dir       [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set kit_dir         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_sdc        constraints/func.sdc
set thread_count    4

# The kit's flow platform holds the views that sign-off reads. The two-port
# SRAM is missing there and comes from the kit itself.
set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set slow_liberty    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is frozen with the RTL: the core of 6,243 sites by 610 rows gave
# 56% utilization and 1.3:1 on the frozen 1.3 netlist with the spare grid
# and the fields of release 1.4, and now holds whatever the netlist's area
# becomes.
set target_utilization  0.56
set aspect_ratio        1.3
set core_size_um        {2996.64 2305.80}
set core_margin_um      {11.34 11.34 10.08 10.08}
set site_name           CoreSite
set site_width_um       0.48
set row_height_um       3.78

# Flop area counted at the scan twin that replaces it
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Routing tracks: layer x_pitch y_pitch
set track_pitches {
    Metal1    0.48 0.42
    Metal2    0.48 0.42
    Metal3    0.48 0.42
    Metal4    0.48 0.42
    Metal5    0.48 0.42
    TopMetal1 2.28 2.28
}
set signal_layers   Metal2-Metal5
set clock_layers    Metal2-Metal5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Halo is the keep-out on every side of a macro. Two halos make the 40 um
# channel between neighbours.
set macro_halo_um     20.0
set macro_channel_um  40.0

# Instance name patterns of each group
set slot_buffer_pattern    {*u_slot_buffer*u_macro}
set context_table_pattern  {*u_context_table*u_macro}
set combine_bank_pattern   {*u_combine_bank*u_macro}
set turbo_bank_pattern     {*u_turbo_bank*u_macro}

# Logic band between the two interior combiner pairs
set combiner_band_um       300.0

# Combine bank 2 starts this far east of the core's middle, past the clock pins
set south_pin_half_um      120.0

# Height of the band between a facing pair of turbo banks, where the SISOs sit
set siso_band_um           240.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_layer_horizontal  Metal3
set pin_layer_vertical    Metal2
set pin_spacing_tracks    2
set clock_ports           {clk axil_clk}
set clock_pin_gap_um      4.8

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width_um         0.44
set strap_layer           TopMetal1
set strap_width_um        2.2
set strap_pitch_um        75.6
set strap_offset_um       13.6
set macro_stripe_layer    Metal5
set macro_stripe_width_um 2.0
set macro_stripe_pitch_um 20.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_enable_port      scan_en
set scan_chain_count      16
set scan_chain_limit      1400
set scan_balance_pct      10
# Chains given to axil_clk, taken from the top of the index range
set scan_axil_chains      2
set reset_ports           {rst_n axil_rst_n}
set clock_gate_master     sg13g2_slgcp_1

# ------------------------------------------------------------------------------
# Static nets
# ------------------------------------------------------------------------------
# scan_en and the reset behind each bypass mux get buffer trees within the
# fanout limit and no deeper than this. The lowest levels cluster close
# sinks, within the leaf span and twice that at the level above. The loads
# of any other cell lie within the node span where the levels allow.
set scan_mode_port        scan_mode
set static_fanout         8
set static_depth          8
set static_local_levels   2
set static_leaf_span_um   200.0
set static_node_span_um   800.0

# Switching neighbours can pull a reset net that is long or weakly driven
# far enough to reset its flops. Each cell of a reset tree therefore stands
# within the reach of the cell that drives it where the levels allow, and
# is sized to a tighter slew aim.
set static_reset_reach_um 500.0

# Reset tree nets that run farther than this from their driver are routed
# at twice the width and spacing
set static_wide_um        300.0
set static_wide_rule      static_wide
set static_wide_ndr       {-width *2 -spacing *2}

# Signal wire capacitance of the platform's estimates, in pF per um
set static_wire_pf_per_um 1.73e-4

# A tree cell starts as the smallest buffer whose load in pF, a quarter of
# its Liberty limit, covers the estimate, and is then sized by slew
set static_tree_buffers {
    sg13g2_buf_2   0.15
    sg13g2_buf_4   0.30
    sg13g2_buf_8   0.60
    sg13g2_buf_16  1.20
}

# A tree cell whose loads see more slew than its aim at the slow corner is
# made one size larger, for at most this many rounds
set static_slew_ns        0.3
set static_reset_slew_ns  0.12
set static_sizing_rounds  4

# Each tie cell first serves a cluster of close pins
set tie_cells             {high sg13g2_tiehi low sg13g2_tielo}
set static_tie_loads      4
set static_tie_span_um    40.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density         0.62
set spare_pattern         {*u_extrinsic_scale*}
set spare_density_pct     65
set setup_margin_ns       0.0

# Spare cells for metal-only changes: kind, master and count of one cluster.
# Clusters stand at the centres of a grid that fills the core, with an even
# number of columns at most the pitch apart and rows about the row pitch
# apart. The even count keeps the middle of the core, where the clock ports
# enter from the south edge, clear of clusters. With a column of clusters
# there the clk trunk came out two levels deeper.
#
# Every point of the core lies within the goal of a spare of each kind. The
# goal is measured along x and y, as the wires of a change run. Between
# combine banks 5 and 6 the nearest row lies 232 um away and the nearest
# cluster on it up to 95 um along, so the goal is 350 um.
set spare_cells {
    inv     sg13g2_inv_2      2
    buf     sg13g2_buf_2      1
    nand2   sg13g2_nand2_1    2
    nor2    sg13g2_nor2_1     2
    mux2    sg13g2_mux2_1     1
    a21oi   sg13g2_a21oi_1    1
    xor2    sg13g2_xor2_1     1
    flop    sg13g2_sdfrbpq_1  1
}
set spare_pitch_um        200.0
set spare_pitch_rows      50
set spare_goal_um         350.0

# Fields of spare cells where the two known late changes sit: name, a pattern
# of the cells whose centroid after global placement centres the field, and
# its columns and rows of field clusters. The first change rebuilds the
# extrinsic scaler's adder and saturation. The second adds ten register flops
# with their write logic beside the LOOP_CONTROL fields, which sit by the
# frequency loop, a compare and hold ahead of the integrator's F register,
# and a read-back term ahead of the AXI4-Lite read data register. Field
# clusters stand on every second row, so that a cone's wires stay short.
set spare_field_cells {
    inv     sg13g2_inv_2      2
    buf     sg13g2_buf_2      1
    nand2   sg13g2_nand2_1    3
    nor2    sg13g2_nor2_1     3
    a21oi   sg13g2_a21oi_1    3
    o21ai   sg13g2_o21ai_1    2
    xor2    sg13g2_xor2_1     1
    xnor2   sg13g2_xnor2_1    1
    mux2    sg13g2_mux2_1     2
    flop    sg13g2_sdfrbpq_1  2
}
set spare_fields {
    scale     *u_extrinsic_scale*                 1 12
    loop      u_register_file.k?_shift*           1 6
    frequency u_frequency_loop.finish_frequency*  1 8
    readback  u_register_file.s_axil_rdata*       1 4
}
# Registers moved onto the centroid of a pattern after global placement. The
# LOOP_CONTROL shifts are read by the frequency loop and by the register
# file's read data, and placement can leave them anywhere between the two
# (500 um from the loop on one base). Beside the F register they bring the
# loop field, and with it the threshold compare, next to the loop.
set placement_anchors {
    u_register_file.k?_shift*  u_frequency_loop.finish_frequency*
}

set spare_field_gap_um     10.0
set spare_field_pitch_rows 4

# Fields whose flops are clocked in the base by the clock net of a register
# of the pattern, so that the flops that a change takes already sit on
# leaves of that register's gate
set spare_field_clocks {
    loop u_register_file.kp_shift*
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Repair and the layout checks time the slow and the fast corner together. The
# macros' fast views are characterized at -55 C, the cells' at -40 C.
set fast_liberty          $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set corner_suffix {
    slow _slow_1p08V_125C.lib
    fast _fast_1p32V_m55C.lib
}
set extraction_rules      $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The rules are nominal. Capacitance is spread by this factor for each corner.
set corner_capacitance {
    slow 1.12
    fast 0.88
}

# Cells that repair after placement must not use. Delay cells are free from
# here on for hold repair.
set layout_dont_use {
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# IHP's Liberty limits every net to a fanout of 8, clock nets included.
set clock_fanout          8
set root_gate_name        u_root_gate.u_cell
set root_gate_units {
    u_allocation_control u_channel_estimator u_combiner u_frequency_loop
    u_ingress u_stream_output u_turbo_decoder
}

# Targets at every register and macro clock pin of each clock, in ns. The
# skew limit is split as the plan derives it from the measured tree.
set clock_insertion_ns    3.0
set clock_skew_ns         0.6
set clock_macro_offset_ns 0.15
set clock_leaf_spread_ns  0.25
set clock_ocv_ns          0.2
set clock_balance_ns      0.3

# Skew that the tree builder may spend on timing. The leaf spread that it
# leaves is held to the target above by the clock-tree check.
set clock_tree_max_skew_ns 0.3

# Cells of the trees, buffers and inverters alike. Given no list, the tree
# builder at times kept to buffers alone once the spare flops were placed,
# and the clk tree came out 0.4 ns later.
set clock_tree_cells {
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
}

# Delay added at the root of axil_clk comes in steps of this cell
set clock_delay_cell      sg13g2_buf_2

# Balance of the routed clk tree (clock_balance.tcl, in the ECO stage) on the
# extraction: registers within this spread of the latest, which leaves 0.05
# ns of the leaf-spread target to the last routing, and macro clock pins at
# most this far ahead of the earliest register, 0.05 ns inside the
# macro-offset target. A buffer is tried only where the branch has at least
# the step of room below the latest register.
set clock_balance_cell      sg13g2_buf_2
set clock_balance_step_ns   0.15
set clock_balance_rounds    8
set clock_touch_spread_ns   0.20
set clock_touch_macro_ns    0.10
set clock_touch_limit       2000
set clock_touch_passes      3
# On the routed extraction a branch raised to the latest register on the
# estimate ended 0.09 ns past it once its buffer was routed (1.5 base), so
# the passes after routing stop each branch this far below the latest.
set clock_touch_route_ns    0.10

# Slew aimed at register clock pins at the slow corner. It comes to 99 ps at
# the typical corner, under the 150 ps that sign-off allows there.
set clock_slew_aim_ns     0.15

# SRAM inputs need up to 0.99 ns of hold at the slow corner. Repair on
# estimated wires keeps 0.1 ns in hand for what extraction takes away.
set hold_margin_ns        0.1

# Hold repair on extracted wires needs only a small margin over the checks
set eco_hold_margin_ns    0.03

# Sign-off's own extraction read setup 0.04 ns worse than this stage's in
# 1.0, so repair on extracted wires keeps 0.1 ns in hand
set eco_setup_margin_ns   0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Signals keep to the layers of the floorplan. TopMetal1 and TopMetal2 carry
# no signals. Capacity is cut most on Metal2, whose crowding slows the router.
set route_adjustment {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}
set antenna_cell          sg13g2_antennanp
set antenna_margin_pct    10
set filler_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Global routes are judged before detailed routing starts. Any overflow
# stops the router on its own.
set route_setup_floor_ns  -0.05

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set report_path_count     50

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Cells of one row must span a pixel or the picture leaves them out
set picture_um_per_pixel  3.6

# The routed picture colours each unit's cells, which takes the same grid.
# Its colours are then cut to a palette of this size, which keeps it small.
set route_picture_colours 24
