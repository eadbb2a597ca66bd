# ==============================================================================
# synth.tcl : gatesyn synthesis of npusch_rx at the slow corner
# ==============================================================================
# Called from tools.mk with the environment below set.

set top          $::env(DESIGN_TOP)
set rtl_files    $::env(RTL_FILES)
set sdc_file     $::env(SDC_FILE)
set netlist_file $::env(SYNTH_NETLIST)
set report_dir   $::env(SYNTH_REPORTS)
set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Views of the kit's flow platform, which sign-off reads, and of the kit where
# the platform has none (the two-port SRAM). The standard cells come first
# because the first library sets the units.
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

proc macro_view {master kind suffix} {
    set view $::platform/$kind/$master$suffix
    if {![file exists $view]} {
        set view $::kit/sg13g2_sram/$kind/$master$suffix
    }
    return $view
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty [macro_view $macro lib _slow_1p08V_125C.lib]
}

# The technology LEF gives wire estimates in place of the library's wire load model.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [macro_view $macro lef .lef]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Scan flops are swapped in after the floorplan, and delay cells are left to hold
# repair. lgcp_1 has no test pin, so only slgcp_1 may gate clocks.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers keep their source names and polarity so that the sign-off RTL check
# can pair them, and constant or equal ones are not merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred gates come with SCE on a tie-low net. The scan swap after the
# floorplan moves every SCE to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# Every module stays in the netlist's names while logic is optimised across the
# borders, so cells can be counted by unit and found by the floorplan.
# extrinsic_scale keeps its borders as a cone of its own, so that a later change
# of the scaling touches only its cells.
set_keep_hierarchy -all -across
set_keep_hierarchy extrinsic_scale

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
file mkdir $report_dir
report_results               > $report_dir/results.rpt
report_cell_usage -flat      > $report_dir/cell_usage.rpt
report_design_area           > $report_dir/area.rpt
report_estimate              > $report_dir/estimate.rpt
report_checks -path_count 20 > $report_dir/checks.rpt

write_netlist -flat -paths $netlist_file
