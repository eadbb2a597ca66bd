# ==============================================================================
# func.sdc : functional mode, clk at 125 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# axil_clk is divided from the source of clk and edge-aligned with it, so both
# are timed together and paths between them are single-cycle.
create_clock -name clk      -period  8.0 [get_ports clk]
create_clock -name axil_clk -period 16.0 [get_ports axil_clk]

set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.48 [get_clocks axil_clk]
set_clock_uncertainty -hold  0.05 [get_clocks axil_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
set port_budget_ns [dict create \
    re        {clk       3.2 3.2} \
    m_axis    {clk       4.0 4.0} \
    s_axil    {axil_clk  8.8 8.8} \
    scan      {clk       2.0 2.0} \
    scan_axil {axil_clk  4.0 4.0}]

source [file join [file dirname [info script]] ports.sdc]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and axil_rst_n are asynchronous and enter two-flop synchronizers. Their
# path to the first stage is bounded by one period of its clock, and hold is not
# checked because the synchronizer resolves either arrival.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 16.0 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
