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
set thread_count    8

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
# While the RTL is open the core follows the netlist's area. Once the outline is
# frozen, core_size_um holds its width and height and wins.
set target_utilization  0.56
set aspect_ratio        1.3
set core_size_um        {}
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
# Placement
# ------------------------------------------------------------------------------
set place_density         0.62
set spare_pattern         {*u_extrinsic_scale*}
set spare_density_pct     65
set setup_margin_ns       0.0

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set report_path_count     50

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Cells of one row must span a pixel or the picture leaves them out
set picture_um_per_pixel  3.6
