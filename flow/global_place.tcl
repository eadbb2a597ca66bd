# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
load_stage scan_swap

# Room around extrinsic_scale for a later change
set capped [cap_density $spare_pattern $spare_density_pct]
puts "global_place: $capped cells held at $spare_density_pct% density"

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Store gates split by their sinks
# ------------------------------------------------------------------------------
# A store gate drives one entry, whose flops the placer spreads along the bits
# of the write bus and the read multiplexer, over up to 700 um in the SISO.
# The branch behind such a gate then runs long and routes slower or faster
# than the tree builder foresees, so its registers come out late or early.
# Each gate whose sinks span more than the split span gets a copy for every
# part of a bisection of its sinks, with the same clock, enable and test
# enable, so that every part's branch stays short.
proc sink_box {iterms} {
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x_min [expr {min($x_min, [$box xCenter])}]
        set y_min [expr {min($y_min, [$box yCenter])}]
        set x_max [expr {max($x_max, [$box xCenter])}]
        set y_max [expr {max($y_max, [$box yCenter])}]
    }
    list $x_min $y_min $x_max $y_max
}

proc bisect_sinks {iterms span min_sinks} {
    lassign [sink_box $iterms] x_min y_min x_max y_max
    set width [expr {$x_max - $x_min}]
    set height [expr {$y_max - $y_min}]
    if {$width + $height <= $span || [llength $iterms] < 2 * $min_sinks} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? "xCenter" : "yCenter"}]
    set keyed [lmap iterm $iterms { list [[[$iterm getInst] getBBox] $axis] $iterm }]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $min_sinks] \
        [bisect_sinks [lrange $sorted $half end] $span $min_sinks]
}

set block [ord::get_db_block]
set split_span [um_to_dbu $gate_split_span_um]
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set split_gates 0
set copies 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} continue
    if {[string match "*.$root_gate_name" [$gate getName]]} continue
    set clock_net [[$gate findITerm GCLK] getNet]
    if {$clock_net eq "NULL"} continue
    set sinks [lsearch -all -inline -not -exact [$clock_net getITerms] [$gate findITerm GCLK]]
    set parts [bisect_sinks $sinks $split_span $gate_split_min_sinks]
    if {[llength $parts] < 2} continue
    incr split_gates
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set name "[$gate getName]_split$index"
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$clock_net getName]_split$index"]
        [$copy findITerm GCLK] connect $net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [sink_box $part] x_min y_min x_max y_max
        $copy setLocation [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "global_place: $split_gates store gates split, $copies copies"

save_stage global_place
