# ==============================================================================
# timing.tcl : slow-corner timing of the placed design by unit
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
load_stage detail_place

estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_worst_slack -max > $report_dir/summary.rpt
report_wns >> $report_dir/summary.rpt
report_tns >> $report_dir/summary.rpt
report_worst_slack -min >> $report_dir/summary.rpt
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/setup.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end \
    > $report_dir/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/hold.rpt

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
set units {
    u_ingress u_channel_estimator u_frequency_loop u_combiner
    u_turbo_decoder u_stream_output u_register_file
}
# Data paths only: the reset tree's recovery paths would hide them
set out [open $report_dir/paths_by_unit.rpt w]
foreach unit $units {
    set cells [get_cells -quiet "$unit.*"]
    foreach clock {clk axil_clk} {
        puts $out "==== $unit, $clock"
        close $out
        if {[llength $cells]} {
            report_checks -path_delay max -to $cells -path_group $clock -group_path_count 2 \
                -endpoint_path_count 1 -digits 3 >> $report_dir/paths_by_unit.rpt
        }
        set out [open $report_dir/paths_by_unit.rpt a]
    }
}
close $out
