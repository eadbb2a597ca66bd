# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location, one clock each
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
load_stage global_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# A flop belongs to the clock port that its CLK pin reaches back through clock
# gates, buffers and inverters.
proc clock_root {net} {
    if {[info exists ::root_of($net)]} {
        return $::root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set input [expr {[[$driver getMaster] getName] eq $::clock_gate_master ?
                             [$driver findITerm CLK] : [$driver getFirstInput]}]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
            }
        }
    }
    set ::root_of($net) $root
    return $root
}

set scan_masters [dict values $scan_twin]
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk axil_clk}} {
        error "scan_stitch: [$inst getName] is clocked from '$root'"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list [$box xCenter] [$box yCenter] $inst]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Flops of a domain are sorted into upright strips, one a chain. Each chain
# climbs the west half of its strip and comes down the east half, so both ends
# lie near the scan ports on the south edge.
proc strip_chains {flops count} {
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set half  [expr {[llength $strip] / 2}]
        set up    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set down  [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        lappend chains [lmap flop [concat $up $down] { lindex $flop 2 }]
    }
    return $chains
}

set clk_chains  [expr {$scan_chain_count - $scan_axil_chains}]
set chains [concat [strip_chains [dict get $domains clk] $clk_chains] \
                   [strip_chains [dict get $domains axil_clk] $scan_axil_chains]]

# A chain never ends on the first stage of a reset synchronizer, whose output
# must feed only the second stage. Such a flop takes its D from a reset port.
proc first_stage {flop} {
    set net [[$flop findITerm D] getNet]
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::reset_ports} {
            return 1
        }
    }
    return 0
}

set chains [lmap chain $chains {
    if {[first_stage [lindex $chain end]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    set chain
}]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set listing [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $previous

    set root [clock_root [[[lindex $chain 0] findITerm CLK] getNet]]
    puts $listing "chain $index $root [llength $chain]"
    foreach flop $chain {
        puts $listing "  [$flop getName]"
    }
    puts "scan_stitch: chain $index on $root, [llength $chain] flops"
    incr index
}
close $listing

# Tie cells that drove the scan outputs
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set loads 0
        set outputs 0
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
        }
    }
}

save_stage scan_stitch
