# ==============================================================================
# common.tcl : loading, saving and hooks of every stage
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

proc run_hook {name} {
    if {[llength [info commands ::hook_$name]]} {
        ::hook_$name
    }
}

proc macro_view {master kind suffix} {
    set view $::platform_dir/$kind/$master$suffix
    if {![file exists $view]} {
        set view $::kit_dir/sg13g2_sram/$kind/$master$suffix
    }
    return $view
}

proc read_libraries {} {
    read_liberty $::slow_liberty
    foreach master $::macro_masters {
        read_liberty [macro_view $master lib _slow_1p08V_125C.lib]
    }
}

proc read_layout_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::macro_masters {
        read_lef [macro_view $master lef .lef]
    }
}

# Wire values of the kit's flow, and the constraints
proc read_timing_setup {} {
    read_sdc $::flow_sdc
    source $::platform_dir/setRC.tcl
}

proc load_stage {name} {
    read_libraries
    read_db $::build_dir/$name.odb
    read_timing_setup
}

proc save_stage {name {def 0}} {
    write_db $::build_dir/$name.odb
    if {$def} {
        write_def $::build_dir/$name.def
    }
}

proc um_to_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu_to_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Dictionary order, so bank_10 follows bank_9
proc find_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match $pattern $name]} {
            lappend found [list $name $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Empty sites beside each cell of the pattern hold the density around it at
# or below the cap, whatever the placer packs elsewhere.
proc cap_density {pattern percent} {
    set by_padding {}
    foreach inst [find_instances $pattern] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set sites [expr {[$master getWidth] / [um_to_dbu $::site_width_um]}]
        set padding [expr {int(ceil($sites * (100.0 - $percent) / $percent))}]
        dict lappend by_padding $padding [$inst getName]
    }
    dict for {padding names} $by_padding {
        set left [expr {$padding / 2}]
        set right [expr {$padding - $left}]
        set_placement_padding -instances [get_cells $names] -left $left -right $right
    }
    return [llength [concat {*}[dict values $by_padding]]]
}
