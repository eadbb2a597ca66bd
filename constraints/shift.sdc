# ==============================================================================
# shift.sdc : scan shift mode, both clocks at 25 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]

set_clock_uncertainty -setup 1.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.2  [get_clocks axil_clk]
set_clock_uncertainty -hold  0.05 [get_clocks axil_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Flops take SCD, every clock gate is held open by its SCE pin, and the reset
# synchronizers pass their ports straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# The tester drives and strobes every port at a quarter of the period.
set port_budget_ns [dict create \
    re        {clk       10.0 10.0} \
    m_axis    {clk       10.0 10.0} \
    s_axil    {axil_clk  10.0 10.0} \
    scan      {clk       10.0 10.0} \
    scan_axil {axil_clk  10.0 10.0}]

source [file join [file dirname [info script]] ports.sdc]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# The tester holds both resets inactive through the shift and reaches the flops
# over the bypass, so recovery and removal are timed from the ports.
set_input_delay {*}[dict get $outside clk]      -max 10.0 [get_ports rst_n]
set_input_delay {*}[dict get $outside clk]      -min 0.0  [get_ports rst_n]
set_input_delay {*}[dict get $outside axil_clk] -max 10.0 [get_ports axil_rst_n]
set_input_delay {*}[dict get $outside axil_clk] -min 0.0  [get_ports axil_rst_n]
