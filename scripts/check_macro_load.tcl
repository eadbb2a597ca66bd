# ==============================================================================
# check_macro_load.tcl : load on the single-port SRAMs' read data pins
# ==============================================================================
# CHECK_CORNER names the one corner that a session loads. REFERENCE_LIBERTY_DIR
# can point the limits at another folder of the SRAM views for a trial.

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CHECK_CORNER)
if {$corner ni [dict keys $corner_suffix]} {
    error "check_macro_load: no corner '$corner'"
}
set suffix [dict get $corner_suffix $corner]

# The flow platform's views of these SRAMs give the read data limit as the
# string "6.4e-14", a value in farads in a library counted in pF, and the
# timer reads it as nearly 0. The limit is therefore taken from the kit's
# own views, which give 0.064 pF.
set reference_dir $kit_dir/sg13g2_sram/lib
if {[info exists ::env(REFERENCE_LIBERTY_DIR)] && $::env(REFERENCE_LIBERTY_DIR) ne ""} {
    set reference_dir $::env(REFERENCE_LIBERTY_DIR)
}
set data_bus        A_DOUT
set checked_masters [lsearch -all -inline $macro_masters RM_IHPSG13_1P_*]
if {![llength $checked_masters]} {
    error "check_macro_load: no single-port SRAM among the macros"
}

# ------------------------------------------------------------------------------
# Limits from the reference Liberty
# ------------------------------------------------------------------------------
proc group_body {text name} {
    if {![regexp -indices "(^|\[^A-Za-z_\])$name\\s*\\\{" $text match]} {
        return ""
    }
    set start [expr {[lindex $match 1] + 1}]
    set depth 1
    for {set index $start} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text $start [expr {$index - 1}]]
                }
            }
        }
    }
    return ""
}

proc bare_number {value} {
    regexp {^[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?$} $value
}

# Limit in farads and bus width of one SRAM view
proc reference_limit {file bus} {
    if {![file readable $file]} {
        error "check_macro_load: cannot read $file"
    }
    set in [open $file]
    set text [read $in]
    close $in
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\n} $text " " text

    # Capacitance unit
    set units [regexp -all -inline {capacitive_load_unit\s*\(\s*([^,\s)]+)\s*,\s*([A-Za-z]+)\s*\)} $text]
    if {[llength $units] != 3} {
        error "check_macro_load: no single capacitive_load_unit in $file"
    }
    lassign $units -> factor unit
    set unit_farads [dict create ff 1e-15 pf 1e-12]
    if {![bare_number $factor] || ![dict exists $unit_farads [string tolower $unit]]} {
        error "check_macro_load: unparsed capacitive_load_unit ($factor, $unit) in $file"
    }
    set scale [expr {$factor * [dict get $unit_farads [string tolower $unit]]}]

    # Limit of the bus and of its pins, the least if several
    set body [group_body $text "bus\\s*\\(\\s*$bus\\s*\\)"]
    if {$body eq ""} {
        error "check_macro_load: no bus $bus in $file"
    }
    set values [regexp -all -inline {max_capacitance\s*:\s*([^;]*);} $body]
    if {![llength $values]} {
        error "check_macro_load: no max_capacitance on $bus in $file"
    }
    set limit ""
    foreach {-> value} $values {
        set value [string trim $value]
        if {![bare_number $value] || $value <= 0} {
            error "check_macro_load: max_capacitance of $bus in $file is not a number: $value"
        }
        if {$limit eq "" || $value * $scale < $limit} {
            set limit [expr {$value * $scale}]
        }
    }

    # Width through the bus type
    if {![regexp {bus_type\s*:\s*"?([A-Za-z0-9_]+)"?\s*;} $body -> type]} {
        error "check_macro_load: no bus_type on $bus in $file"
    }
    set type_body [group_body $text "type\\s*\\(\\s*$type\\s*\\)"]
    if {![regexp {bit_width\s*:\s*([0-9]+)\s*;} $type_body -> width]} {
        error "check_macro_load: no bit_width of type $type in $file"
    }
    list $limit $width
}

set limits {}
set widths {}
foreach master $checked_masters {
    lassign [reference_limit $reference_dir/$master$suffix $data_bus] limit width
    dict set limits $master $limit
    dict set widths $master $width
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set_thread_count 4
read_liberty [expr {$corner eq "slow" ? $slow_liberty : $fast_liberty}]
foreach master $macro_masters {
    read_liberty [macro_view $master lib $suffix]
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
read_spef $build_dir/final_$corner.spef
set scene [sta::cmd_corner]

# ------------------------------------------------------------------------------
# Pins and their loads
# ------------------------------------------------------------------------------
proc femto {farads} {
    expr {$farads * 1e15}
}

set failed 0
set errors 0
set pin_total 0
set macro_total 0
set worst_load 0.0
set worst_pin ""
foreach master $checked_masters {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
        error "check_macro_load: $master is not in the database"
    }
    set lef_width 0
    foreach mterm [$db_master getMTerms] {
        if {[regexp "^$data_bus\\\[\[0-9\]+\\\]$" [$mterm getName]]} {
            incr lef_width
        }
    }
    if {$lef_width != [dict get $widths $master]} {
        error "check_macro_load: $master has $lef_width $data_bus pins in its LEF and [dict get $widths $master] in its Liberty"
    }

    set cells [get_cells -quiet -hierarchical -filter "ref_name == $master"]
    if {![llength $cells]} {
        error "check_macro_load: no instance of $master"
    }
    set limit [dict get $limits $master]
    foreach cell [lsort -dictionary [lmap cell $cells { get_full_name $cell }]] {
        set pins [lsearch -all -inline -regexp \
            [lmap pin [get_pins -quiet -of_objects [get_cells $cell]] { get_full_name $pin }] \
            "/$data_bus\\\[\[0-9\]+\\\]$"]
        if {[llength $pins] != $lef_width} {
            error "check_macro_load: $cell has [llength $pins] $data_bus pins, not $lef_width"
        }
        incr macro_total
        incr pin_total [llength $pins]

        set unloaded 0
        set missing 0
        set worst -1.0
        set worst_name ""
        foreach name $pins {
            set pin [get_pins $name]
            set net [get_nets -quiet -of_objects $pin]
            set loads 0
            set wired 0
            if {$net ne ""} {
                set loads [expr {[llength [get_pins -quiet -of_objects $net]] +
                                 [llength [get_ports -quiet -of_objects $net]] - 1}]
                set wired [expr {[[sta::sta_to_db_net $net] getWire] ne "NULL"}]
            }

            # An unused output keeps a net of its own pin alone, which has no
            # wire and is left out of the parasitics.
            if {$loads == 0 && !$wired} {
                incr unloaded
                continue
            }
            if {![sta::parasitics_annotated $pin $scene]} {
                puts "ERROR $corner no parasitics on [get_full_name $net] of $name"
                incr missing
                continue
            }
            set load [expr {[$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]}]
            if {$load > $worst} {
                set worst $load
                set worst_name $name
            }
        }

        incr errors $missing
        if {$worst < 0 && !$missing} {
            puts [format "NOTE  %-6s %-26s no loaded %s pin" $corner $cell $data_bus]
            continue
        }
        if {$worst <= $limit && !$missing} {
            set verdict PASS
        } else {
            set verdict FAIL
            incr failed
        }
        set shown none
        if {$worst >= 0} {
            set shown [format %.3f [femto $worst]]
        }
        set line [format "%-5s %-6s %-26s %-24s %7s fF, limit %.3f fF, %d pins, %d without loads" \
            $verdict $corner $cell [lindex [split $worst_name /] end] $shown [femto $limit] \
            [llength $pins] $unloaded]
        if {$missing} {
            append line ", $missing without parasitics"
        }
        puts $line
        if {$worst > $worst_load} {
            set worst_load $worst
            set worst_pin $worst_name
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$errors} {
    puts "check_macro_load: $errors loaded $data_bus nets without parasitics at the $corner corner"
}
if {$failed} {
    puts "check_macro_load: $failed of $macro_total macros failed the $data_bus load check at the $corner corner"
    exit 1
}
puts [format "check_macro_load: %d %s pins of %d macros within their limits at the %s corner, worst %.3f fF at %s" \
    $pin_total $data_bus $macro_total $corner [femto $worst_load] $worst_pin]
