# ==============================================================================
# ports.sdc : drivers, loads and port budgets of every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------
set port_driver      sg13g2_buf_4
set port_load_pf     0.020
set derate_early     0.95
set derate_late      1.05

set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load $port_load_pf [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -late  $derate_late  -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late  $derate_late  -net_delay

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers. Before the clock
# tree is built at_mean_arrival returns the bare clock. The mode file gives
# port_budget_ns, each interface's clock and input and output delay in ns.
source /opt/signoff/sdc.tcl

set outside [dict create]
foreach clock {clk axil_clk} {
    dict set outside $clock [at_mean_arrival $clock]
}

proc port_group {pattern direction} {
    get_ports -quiet -filter "direction == $direction" $pattern
}

proc apply_budget {ports clock input_ns output_ns} {
    set reference [dict get $::outside $clock]
    set inputs  [port_group $ports input]
    set outputs [port_group $ports output]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $input_ns $inputs
        set_input_delay {*}$reference -min 0.0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $output_ns $outputs
        set_output_delay {*}$reference -min 0.0        $outputs
    }
}

# Resource elements, west edge
lassign [dict get $port_budget_ns re] clock input_ns output_ns
apply_budget re_* $clock $input_ns $output_ns

# Decoded stream, east edge
lassign [dict get $port_budget_ns m_axis] clock input_ns output_ns
apply_budget m_axis_* $clock $input_ns $output_ns

# Register interface, south edge
lassign [dict get $port_budget_ns s_axil] clock input_ns output_ns
apply_budget s_axil_* $clock $input_ns $output_ns

# Scan chains, south edge
# The highest chains hold the axil_clk flops and the others the clk flops, so
# each chain's ports are timed on the clock that shifts it.
set axil_chains {14 15}

lassign [dict get $port_budget_ns scan] clock input_ns output_ns
apply_budget {scan_en scan_mode} $clock $input_ns $output_ns
for {set chain 0} {$chain < 16} {incr chain} {
    set group [expr {$chain in $axil_chains ? "scan_axil" : "scan"}]
    lassign [dict get $port_budget_ns $group] clock input_ns output_ns
    apply_budget "scan_in\[$chain\] scan_out\[$chain\]" $clock $input_ns $output_ns
}
