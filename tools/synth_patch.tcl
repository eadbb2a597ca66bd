# ==============================================================================
# synth_patch.tcl : gatesyn mapping of one ECO patch cone
# ==============================================================================
# Called from tools/eco.mk with PATCH_TOP, PATCH_RTL, PATCH_SDC and
# PATCH_NETLIST set. The libraries and cell restrictions are the flow's.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 4

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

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

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
set_max_fanout 8 [current_design]
read_sdc $::env(PATCH_SDC)

synthesize

report_cell_usage -flat
write_netlist -flat $::env(PATCH_NETLIST)
