# ==============================================================================
# route_report.tcl : facts of the routed design for the route check
# ==============================================================================
# Run once for each mode and corner, named by REPORT_MODE and REPORT_CORNER.
# The layout facts are gathered in the func session at the slow corner.

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)

set report_dir $build_dir/reports/route
file mkdir $report_dir
set facts [open $report_dir/${mode}_$corner.facts w]

proc fact {name value} {
    puts $::facts [format "%-22s %s" $name $value]
    flush $::facts
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
read_liberty [expr {$corner eq "slow" ? $slow_liberty : $fast_liberty}]
foreach master $macro_masters {
    read_liberty [macro_view $master lib [dict get $corner_suffix $corner]]
}
read_db $build_dir/final.odb

set ::clock_tree_built 1
puts "route_report: constraints of $mode"
read_sdc constraints/$mode.sdc
puts "route_report: constraints read"
source $platform_dir/setRC.tcl
read_spef $build_dir/final_$corner.spef

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
proc slack {kind} {
    expr {[sta::worst_slack_cmd $kind] * 1e9}
}

fact setup_wns_ns [format %.3f [slack max]]
fact hold_wns_ns  [format %.3f [slack min]]
report_tns -max -digits 3 > $report_dir/${mode}_${corner}_tns.rpt
report_tns -min -digits 3 >> $report_dir/${mode}_${corner}_tns.rpt

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    -fields {slew capacitance fanout} > $report_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $report_dir/${mode}_${corner}_hold.rpt

# The five worst paths of the clk group with every pin, for the record of
# cell and wire delay
foreach {side word} {max setup min hold} {
    report_checks -path_delay $side -path_group clk -group_path_count 5 -endpoint_path_count 1 \
        -fields {input_pins slew capacitance fanout} -format full_clock_expanded -digits 4 \
        > $report_dir/${mode}_${corner}_${word}_paths.rpt
}
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 3 > $report_dir/${mode}_${corner}_setup_failing.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 3 > $report_dir/${mode}_${corner}_hold_failing.rpt
check_setup -verbose -unconstrained_endpoints > $report_dir/${mode}_${corner}_unconstrained.rpt

# The timer lists inputs without loads and ends bounded by set_max_delay
# alone among the unconstrained endpoints. Only the rest are counted.
set unconstrained 0
set unloaded 0
set bounded 0
set in [open $report_dir/${mode}_${corner}_unconstrained.rpt]
foreach line [split [read $in] \n] {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input" &&
        ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        incr unloaded
    } elseif {[llength [find_timing_paths -to [expr {$port ne "" ? $port : [get_pins $name]}] -path_delay max]]} {
        incr bounded
    } else {
        incr unconstrained
        puts "route_report: unconstrained endpoint $name"
    }
}
close $in
fact unconstrained_ends $unconstrained
fact unloaded_inputs    $unloaded
fact bounded_ends       $bounded

if {$mode ne "func" || $corner ne "slow"} {
    fact done 1
    close $facts
    exit
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set site  [um_to_dbu $site_width_um]
set row   [um_to_dbu $row_height_um]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "$name off the manufacturing grid"
    }
    if {($x - [$core xMin]) % $site || ($y - [$core yMin]) % $row} {
        lappend illegal "$name off the site and row grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend illegal "$name is [$inst getPlacementStatus]"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$box xMax] > [$near xMin] &&
            [$box yMin] < [$near yMax] && [$box yMax] > [$near yMin]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
fact macros [llength $macros]

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $filler_cells} continue
    incr cells
    set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}
fact cells $cells
fact cell_area_um2 [format %.0f $cell_area]
fact macros_illegal [llength $illegal]
foreach line $illegal {
    puts "route_report: macro $line"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
            incr unconnected
            if {$unconnected <= 20} {
                puts "route_report: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
fact supply_pins_open $unconnected

set grid_faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
        puts "route_report: grid of $net: $message"
        incr grid_faults
    }
}
fact supply_grids_open $grid_faults

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 20} {
            puts "route_report: net [$net getName] has $terms pins and no wire"
        }
    }
}
fact nets_unrouted $unrouted

set opens [run_hook count_opens]
fact nets_open [expr {$opens eq "" ? "unchecked" : $opens}]

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
drt::check_drc -output_file $report_dir/drc.rpt
set markers 0
if {[file exists $report_dir/drc.rpt]} {
    set in [open $report_dir/drc.rpt]
    foreach line [split [read $in] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $in
}
fact drc_markers $markers
fact antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]

fact done 1
close $facts
