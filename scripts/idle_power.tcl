# ==============================================================================
# idle_power.tcl : power of the workload's idle and load windows
# ==============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set_thread_count 4

set power_db      $::env(POWER_DB)
set power_spef    $::env(POWER_SPEF)
set idle_activity $::env(POWER_IDLE_SAIF)
set load_activity $::env(POWER_LOAD_SAIF)
set report_dir    $::env(POWER_REPORTS)
set saif_scope    npusch_rx_tb/dut

# ------------------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------------------
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty [macro_view $master lib _typ_1p20V_25C.lib]
}
read_db $power_db

# The final layout has its clock tree, so clocks are propagated
set clock_tree_built [expr {$power_spef ne ""}]
read_sdc $flow_sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
if {$power_spef ne ""} {
    read_spef $power_spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------
file mkdir $report_dir

read_saif -scope $saif_scope $idle_activity
report_power > $report_dir/power_idle.rpt

read_saif -scope $saif_scope $load_activity
report_power > $report_dir/power_load.rpt
