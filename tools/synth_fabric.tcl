# ==============================================================================
# synth_fabric.tcl : gatesyn mapping of a change onto the spare kinds
# ==============================================================================
# Called from tools/eco.mk with FABRIC_TOP, FABRIC_RTL, FABRIC_SDC and
# FABRIC_NETLIST set. A change in metal alone can use only the gates that the
# spare grid and fields hold, so every other cell of the library is barred.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set library  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set_thread_count 4

read_liberty $library
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# ------------------------------------------------------------------------------
# Spare kinds
# ------------------------------------------------------------------------------
# The flop stays barred too: a change's registers are bound by the stage, not
# mapped here.
source [file join [file dirname [info script]] .. flow settings.tcl]
set allowed {}
foreach {kind master count} [concat $spare_cells $spare_field_cells] {
    if {$kind ne "flop"} {
        dict set allowed $master 1
    }
}

set in [open $library]
set barred {}
foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $in]] {
    if {![dict exists $allowed $name]} {
        lappend barred $name
    }
}
close $in
if {[llength $barred] < 10} {
    error "synth_fabric: read only [llength $barred] barred cells from $library"
}
set_dont_use $barred

# ------------------------------------------------------------------------------
# Cone
# ------------------------------------------------------------------------------
read_rtl -top $::env(FABRIC_TOP) $::env(FABRIC_RTL)
set_max_fanout 8 [current_design]
read_sdc $::env(FABRIC_SDC)

synthesize

report_cell_usage -flat
write_netlist -flat $::env(FABRIC_NETLIST)
