# ==============================================================================
# global_route.tcl : global routes, timing and antenna repair
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set_thread_count $thread_count
load_corner_stage cts
read_clocked_timing_setup
run_hook estimate_rules

set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow, so the stage
# fails before detailed routing is tried.
set_route_adjustments
global_route -congestion_report_file $report_dir/congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/global_route_before.rpt
report_worst_slack -min >> $report_dir/global_route_before.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin_pct
detailed_placement
check_placement
global_route -end_incremental
global_connect

# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
set out [open $report_dir/global_route.rpt w]
puts $out [format "setup_wns_ns %.3f" $setup]
puts $out [format "hold_wns_ns  %.3f" $hold]
close $out
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 > $report_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    >> $report_dir/global_route_paths.rpt

save_stage global_route

if {$setup < $route_setup_floor_ns} {
    error [format "global_route: setup slack %.3f ns is below %.3f ns, so detailed routing is not started" \
        $setup $route_setup_floor_ns]
}
