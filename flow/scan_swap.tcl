# ==============================================================================
# scan_swap.tcl : every flop to its mux-D scan twin
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
load_stage grid

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------
# The scan master has extra pins, so each flop is rebuilt under its own name and
# placement with the same connections. SCD stays open until the chains are
# stitched by location.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set twin [$db findMaster [dict get $scan_twin $master_name]]

    set name   [$inst getName]
    set links  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $links {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Gates that synthesis inferred have SCE on a tie net. Every gate must open
# under scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set test [$inst findITerm SCE]
    if {[$test getNet] ne $scan_enable} {
        $test disconnect
        $test connect $scan_enable
    }
    incr gates
}

# Tie cells and buffers left without loads
set removed 1
set cleaned 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$outputs && !$loads} {
            odb::dbInst_destroy $inst
            set removed 1
            incr cleaned
        }
    }
}

global_connect
puts "scan_swap: $swapped flops swapped, $gates clock gates on $scan_enable_port, $cleaned idle cells removed"

save_stage scan_swap
