# ==============================================================================
# eco_scale.tcl : extrinsic scaling by 11/16 on the routed database
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_checks.tcl]

set eco_stage eco_scale

set_thread_count $thread_count
load_corner_stage start
read_clocked_timing_setup

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

dict for {corner factor} $corner_capacitance {
    read_spef -corner $corner $::env(ECO_START)/final_$corner.spef
}

# ------------------------------------------------------------------------------
# Scaling before and after
# ------------------------------------------------------------------------------
proc sra {value shift} {
    expr {$value >> $shift}
}

proc sat {value limit} {
    expr {max(-$limit, min($limit, $value))}
}

proc old_scale {extrinsic} {
    sat [sra [expr {3 * $extrinsic}] 2] 127
}

proc new_scale {extrinsic} {
    sat [sra [expr {11 * $extrinsic + 8}] 4] 127
}

# ------------------------------------------------------------------------------
# Cones as bit vectors
# ------------------------------------------------------------------------------
# A net carries one bit for each of the 2^width input values, so a whole cone
# is evaluated in one pass of bitwise operations on wide integers. Negation is
# Tcl's ~, whose infinite two's complement keeps every bit exact until the
# result is masked.

# Input bit of every input value
proc input_vector {bit width} {
    set half [expr {1 << $bit}]
    set vector [expr {((1 << $half) - 1) << $half}]
    for {set span [expr {2 * $half}]} {$span < (1 << $width)} {set span [expr {2 * $span}]} {
        set vector [expr {$vector | ($vector << $span)}]
    }
    expr {$vector & ((1 << (1 << $width)) - 1)}
}

# Output bits of a formula over every signed input value
proc formula_vectors {formula width output_width} {
    set count [expr {1 << $width}]
    set bits {}
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        set value [expr {$index >= $count / 2 ? $index - $count : $index}]
        lappend bits [$formula $value]
    }
    set vectors {}
    for {set bit 0} {$bit < $output_width} {incr bit} {
        set digits [lmap result $bits { expr {($result >> $bit) & 1} }]
        lappend vectors [expr "0b[join $digits {}]"]
    }
    return $vectors
}

# Liberty function to a Tcl expression on $pin(NAME), lowest precedence first
proc function_expression {text} {
    set ::function_tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]} $text]
    set ::function_position 0
    set expression [parse_sum]
    if {$::function_position != [llength $::function_tokens]} {
        error "eco_scale: function '$text' is not understood"
    }
    return $expression
}

proc next_token {} {
    lindex $::function_tokens $::function_position
}

proc parse_sum {} {
    set left [parse_product]
    while {[next_token] in {+ |}} {
        incr ::function_position
        set left "($left | [parse_product])"
    }
    return $left
}

proc parse_product {} {
    set left [parse_xor]
    while {[set token [next_token]] ne "" && $token ni {+ | ^ )}} {
        if {$token in {* &}} {
            incr ::function_position
        }
        set left "($left & [parse_xor])"
    }
    return $left
}

proc parse_xor {} {
    set left [parse_factor]
    while {[next_token] eq "^"} {
        incr ::function_position
        set left "($left ^ [parse_factor])"
    }
    return $left
}

proc parse_factor {} {
    set token [next_token]
    incr ::function_position
    if {$token eq "!"} {
        set value "(~[parse_factor])"
    } elseif {$token eq "("} {
        set value [parse_sum]
        if {[next_token] ne ")"} {
            error "eco_scale: unbalanced function"
        }
        incr ::function_position
    } elseif {$token eq "0"} {
        set value 0
    } elseif {$token eq "1"} {
        set value -1
    } elseif {[regexp {^[A-Za-z_]} $token]} {
        set value "\$pin($token)"
    } else {
        error "eco_scale: unexpected '$token' in a function"
    }
    while {[next_token] eq "'"} {
        incr ::function_position
        set value "(~$value)"
    }
    return $value
}

set functions {}
proc output_function {master pin} {
    set key $master/$pin
    if {![dict exists $::functions $key]} {
        set text [get_property [lindex [get_lib_pins $key] 0] function]
        if {$text eq ""} {
            error "eco_scale: $key has no function"
        }
        dict set ::functions $key [function_expression $text]
    }
    dict get $::functions $key
}

# Cells are {master {pin net ..} {output pins}}. Returns the value of every net.
proc evaluate_cone {cells values mask} {
    set waiting $cells
    while {[llength $waiting]} {
        set next {}
        foreach cell $waiting {
            lassign $cell master connections outputs
            array unset pin
            set ready 1
            foreach {name net} $connections {
                if {$name in $outputs} continue
                if {![dict exists $values $net]} {
                    set ready 0
                    break
                }
                set pin($name) [dict get $values $net]
            }
            if {!$ready} {
                lappend next $cell
                continue
            }
            foreach {name net} $connections {
                if {$name in $outputs} {
                    dict set values $net [expr "([output_function $master $name]) & $mask"]
                }
            }
        }
        if {[llength $next] == [llength $waiting]} {
            error "eco_scale: [llength $next] cells of a cone have inputs that nothing drives"
        }
        set waiting $next
    }
    return $values
}

# ------------------------------------------------------------------------------
# Database queries
# ------------------------------------------------------------------------------
proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
        set iterm
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc cell_record {inst} {
    set connections {}
    set outputs {}
    foreach iterm [signal_iterms $inst] {
        set pin [[$iterm getMTerm] getName]
        lappend connections $pin [[$iterm getNet] getName]
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin
        }
    }
    list [[$inst getMaster] getName] $connections $outputs
}

# Back through buffers and inverters to the net they copy: {net inverted}
proc copied_net {net} {
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set inputs [lmap iterm [signal_iterms $inst] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $inputs] != 1 || [llength [signal_iterms $inst]] != 2} break
        set input [lindex $inputs 0]
        set expression [output_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
        set name [[$input getMTerm] getName]
        if {$expression eq "(~\$pin($name))"} {
            set inverted [expr {!$inverted}]
        } elseif {$expression ne "\$pin($name)"} {
            break
        }
        set net [$input getNet]
    }
    list $net $inverted
}

# Names of the database escape the brackets of buses and generate indices
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

# ------------------------------------------------------------------------------
# New cone
# ------------------------------------------------------------------------------
# The netlist holds one module of plain cell instances. Returns the input and
# output port bits in index order and the cells.
proc read_cone {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/|//[^\n]*} $text {} text
    if {![regexp {\ymodule\s+\S+\s*\([^)]*\)\s*;(.*)\yendmodule} $text -> body]} {
        error "eco_scale: no module in $path"
    }
    set ports {input {} output {}}
    set cells {}
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^wire\y} $statement]} continue
        if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction high low name]} {
            if {$high eq ""} {
                dict lappend ports $direction $name
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict lappend ports $direction "$name\[$bit\]"
                }
            }
        } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name pins]} {
            if {[$::db findMaster $master] eq "NULL"} {
                error "eco_scale: the new cone uses $master, which the libraries lack"
            }
            set connections {}
            set outputs {}
            foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)} $pins] {
                lappend connections $pin [string trimleft $net \\]
                set mterm [[$::db findMaster $master] findMTerm $pin]
                if {[$mterm getIoType] eq "OUTPUT"} {
                    lappend outputs $pin
                }
            }
            lappend cells [list $master $connections $outputs [string trimleft $name \\]]
        } else {
            error "eco_scale: unexpected statement in $path: $statement"
        }
    }
    list [dict get $ports input] [dict get $ports output] $cells
}

lassign [read_cone $::env(ECO_CONE_NETLIST)] cone_inputs cone_outputs cone_cells
set width        [llength $cone_inputs]
set mask         [expr {(1 << (1 << $width)) - 1}]
set input_bits   [lmap index [lsearch -all $cone_inputs *] { input_vector $index $width }]
set old_bits     [formula_vectors old_scale $width [llength $cone_outputs]]
set new_bits     [formula_vectors new_scale $width [llength $cone_outputs]]

# The synthesized cone must compute the new formula for every input value
set values {}
foreach port $cone_inputs vector $input_bits {
    dict set values $port $vector
}
set values [evaluate_cone $cone_cells $values $mask]
foreach port $cone_outputs vector $new_bits {
    if {![dict exists $values $port] || [dict get $values $port] != $vector} {
        error "eco_scale: the new cone's $port differs from sat(sra(11 e + 8, 4), 127)"
    }
}
puts "eco_scale: new cone of [llength $cone_cells] cells computes sat(sra(11 e + 8, 4), 127) for all [expr {1 << $width}] inputs"

# ------------------------------------------------------------------------------
# Old cones
# ------------------------------------------------------------------------------
# Every SISO has its own instance of the module, named by its hierarchical
# prefix.
set core_name [string trim $spare_pattern *]
set cones {}
foreach inst [find_instances $spare_pattern] {
    set name [$inst getName]
    set end [expr {[string last "$core_name." $name] + [string length $core_name]}]
    dict lappend cones [string range $name 0 $end] $inst
}
if {![dict size $cones]} {
    error "eco_scale: no instance matches $spare_pattern"
}
puts "eco_scale: [dict size $cones] cones: [join [dict keys $cones] {, }]"


# Repair cells that lie wholly inside a cone belong to it: every input comes
# from the cone and every load is in it.
proc cone_closure {cells} {
    set inside {}
    foreach inst $cells {
        dict set inside [$inst getName] 1
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst $cells {
            foreach iterm [signal_iterms $inst] {
                if {![$iterm isOutputSignal]} continue
                foreach load [[$iterm getNet] getITerms] {
                    set other [$load getInst]
                    if {[dict exists $inside [$other getName]]} continue
                    if {[[$other getMaster] isBlock] || [[$other getMaster] isSequential]} continue
                    set enclosed 1
                    foreach pin [signal_iterms $other] {
                        set net [$pin getNet]
                        if {[$pin isOutputSignal]} {
                            set readers [lmap reader [$net getITerms] {
                                if {$reader eq $pin || [dict exists $inside [[$reader getInst] getName]]} continue
                                set reader
                            }]
                            if {[llength $readers] || [llength [$net getBTerms]]} {
                                set enclosed 0
                            }
                        } else {
                            set driver [net_driver $net]
                            if {$driver eq "" || ![dict exists $inside [[$driver getInst] getName]]} {
                                set enclosed 0
                            }
                        }
                    }
                    if {$enclosed} {
                        dict set inside [$other getName] 1
                        lappend cells $other
                        set grown 1
                    }
                }
            }
        }
    }
    return $cells
}

proc output_pins {insts} {
    get_pins -of_objects [get_cells [lmap inst $insts { $inst getName }]] -filter "direction == output"
}

proc worst_slack {pins kind corner} {
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay $kind -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst setup and hold path through the cones at each corner
proc report_cone_paths {insts file label} {
    set pins [output_pins $insts]
    close [open $file w]
    foreach corner [dict keys $::corner_capacitance] {
        report_checks -path_delay max -through $pins -corner $corner -digits 3 \
            -fields {slew capacitance fanout} >> $file
        report_checks -path_delay min -through $pins -corner $corner -digits 3 >> $file
        puts [format "eco_scale: %s, %s corner, worst setup %s ns and hold %s ns through the cones" \
            $label $corner [worst_slack $pins max $corner] [worst_slack $pins min $corner]]
    }
}

# ------------------------------------------------------------------------------
# Ports of the old cones
# ------------------------------------------------------------------------------
# The inputs are traced back through buffers and inverters to one bus of the
# parent, whose bit index gives the port bit. The old cone is then evaluated on
# that binding, and each output net is the port bit whose old scaling it
# equals. Port bits that the old cone has no net for must equal an input bit
# under both scalings, as the sign does.
set plans {}
set old_cells {}
foreach prefix [dict keys $cones] {
    set cells [cone_closure [dict get $cones $prefix]]
    set inside {}
    foreach inst $cells {
        dict set inside [$inst getName] 1
    }

    set input_nets {}
    set output_nets {}
    foreach inst $cells {
        foreach iterm [signal_iterms $inst] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                set outside [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    if {![dict exists $inside [[$load getInst] getName]]} {
                        incr outside
                    }
                }
                if {$outside && $net ni $output_nets} {
                    lappend output_nets $net
                }
            } else {
                set driver [net_driver $net]
                if {($driver eq "" || ![dict exists $inside [[$driver getInst] getName]]) && $net ni $input_nets} {
                    lappend input_nets $net
                }
            }
        }
    }

    # Input bus
    set bus ""
    set binding {}
    foreach net $input_nets {
        lassign [copied_net $net] root inverted
        if {![regexp {^(.*?)\\?\[(\d+)\\?\]$} [$root getName] -> base index]} {
            error "eco_scale: $prefix input [$net getName] comes from [$root getName], which is no bus bit"
        }
        if {$bus ne "" && $base ne $bus} {
            error "eco_scale: $prefix inputs come from $bus and $base"
        }
        set bus $base
        if {$index >= $width} {
            error "eco_scale: $prefix input [$root getName] lies beyond the $width port bits"
        }
        dict set binding $net [list $index $inverted]
    }

    set values {}
    dict for {net bind} $binding {
        lassign $bind index inverted
        set vector [lindex $input_bits $index]
        dict set values [$net getName] [expr {$inverted ? ~$vector & $mask : $vector}]
    }
    set values [evaluate_cone [lmap inst $cells { cell_record $inst }] $values $mask]

    set port_nets {}
    foreach net $output_nets {
        set bit [lsearch -exact $old_bits [dict get $values [$net getName]]]
        if {$bit < 0} {
            error "eco_scale: $prefix output [$net getName] is no bit of sat(sra(3 e, 2), 127)"
        }
        if {[dict exists $port_nets [lindex $cone_outputs $bit]]} {
            error "eco_scale: $prefix drives [lindex $cone_outputs $bit] on two nets"
        }
        dict set port_nets [lindex $cone_outputs $bit] $net
    }

    # Input port nets, each the copy of its bit that fed most of the old cone
    foreach port $cone_inputs {
        set best ""
        set most 0
        dict for {net bind} $binding {
            if {[lindex $bind 0] != [lsearch -exact $cone_inputs $port] || [lindex $bind 1]} continue
            set loads [llength [lmap load [$net getITerms] {
                if {![dict exists $inside [[$load getInst] getName]]} continue
                set load
            }]]
            if {$loads > $most} {
                set best $net
                set most $loads
            }
        }
        if {$best eq ""} {
            set best [$block findNet "$bus\\\[[lsearch -exact $cone_inputs $port]\\\]"]
            if {$best eq "NULL"} {
                error "eco_scale: $prefix has no net for $port"
            }
        }
        dict set port_nets $port $best
    }

    # A bit that the old cone has no net for is read from the input it equals.
    # The new cone's buffer between the two ports is left out.
    set dropped {}
    foreach port $cone_outputs old $old_bits new $new_bits {
        if {[dict exists $port_nets $port]} continue
        set bit [lsearch -exact $input_bits $old]
        if {$bit < 0 || $new != $old} {
            error "eco_scale: $prefix has no net for $port, which equals no input bit"
        }
        set input [lindex $cone_inputs $bit]
        set buffer ""
        foreach cell $cone_cells {
            lassign $cell master connections outputs name
            if {[llength $connections] != 4 || [llength $outputs] != 1} continue
            set output [lindex $outputs 0]
            set other [lindex [dict keys [dict remove $connections $output]] 0]
            if {[dict get $connections $output] eq $port && [dict get $connections $other] eq $input &&
                [output_function $master $output] eq "\$pin($other)"} {
                set buffer $name
            }
        }
        if {$buffer eq ""} {
            error "eco_scale: the new cone drives $port other than by a buffer from $input"
        }
        lappend dropped $buffer
        dict set port_nets $port [dict get $port_nets $input]
        puts "eco_scale: $prefix reads $port from $input, as the old cone did"
    }

    # Centroid of the old cells
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
    }
    set centroid [list [expr {round($sum_x / [llength $cells])}] [expr {round($sum_y / [llength $cells])}]]

    dict set plans $prefix [dict create cells $cells ports $port_nets dropped $dropped centroid $centroid \
        boundary [concat $input_nets $output_nets]]
    lappend old_cells {*}$cells
    puts [format "eco_scale: %s has %d cells (%d of them repair cells inside), %d input nets from %s, %d output nets, centroid %.1f %.1f um" \
        $prefix [llength $cells] [expr {[llength $cells] - [llength [dict get $cones $prefix]]}] \
        [llength $input_nets] $bus [llength $output_nets] [dbu_to_um [lindex $centroid 0]] [dbu_to_um [lindex $centroid 1]]]
}

report_cone_paths $old_cells $report_dir/eco_scale_before.rpt "before"

# ------------------------------------------------------------------------------
# Steps of each round
# ------------------------------------------------------------------------------
# Every cell that stays is locked while the new ones are legalized, so that
# only these move.
proc legalize {movable} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

proc route_nets {nets} {
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $::report_dir/eco_scale_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1
}

# Extraction at each corner's spread of capacitance, as the final checks do
proc extract_corners {} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/eco_scale.spef
    dict for {corner factor} $::corner_capacitance {
        scaled_spef $::build_dir/eco_scale.spef $::build_dir/eco_scale_$corner.spef $factor
        read_spef -corner $corner $::build_dir/eco_scale_$corner.spef
        file delete $::build_dir/eco_scale_$corner.spef
    }
    file delete $::build_dir/eco_scale.spef
}

proc cone_misses {pins} {
    foreach corner [dict keys $::corner_capacitance] {
        set setup [worst_slack $pins max $corner]
        set hold  [worst_slack $pins min $corner]
        if {($setup ne "" && $setup < $::setup_margin_ns) || ($hold ne "" && $hold < $::eco_hold_margin_ns)} {
            return 1
        }
    }
    return 0
}

# Each new cell starts at the old centroid and is then drawn, round by round,
# to the mean place of the pins on each of its nets.
proc spread_cells {insts centroid} {
    set new {}
    foreach inst $insts {
        dict set new [$inst getName] $centroid
    }
    set fixed {}
    foreach inst $insts {
        foreach iterm [signal_iterms $inst] {
            set net [$iterm getNet]
            if {[dict exists $fixed $net]} continue
            set points {}
            foreach other [$net getITerms] {
                if {[dict exists $new [[$other getInst] getName]]} continue
                set box [[$other getInst] getBBox]
                lappend points [list [$box xCenter] [$box yCenter]]
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                lappend points [list [$box xCenter] [$box yCenter]]
            }
            dict set fixed $net $points
        }
    }
    for {set round 0} {$round < 30} {incr round} {
        set next {}
        foreach inst $insts {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [signal_iterms $inst] {
                set net [$iterm getNet]
                set points [dict get $fixed $net]
                foreach other [$net getITerms] {
                    set name [[$other getInst] getName]
                    if {$name ne [$inst getName] && [dict exists $new $name]} {
                        lappend points [dict get $new $name]
                    }
                }
                if {![llength $points]} continue
                set net_x 0.0
                set net_y 0.0
                foreach point $points {
                    set net_x [expr {$net_x + [lindex $point 0]}]
                    set net_y [expr {$net_y + [lindex $point 1]}]
                }
                set sum_x [expr {$sum_x + $net_x / [llength $points]}]
                set sum_y [expr {$sum_y + $net_y / [llength $points]}]
                incr count
            }
            dict set next [$inst getName] [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [dict get $new [$inst getName]]}]
        }
        set new $next
    }
    set core [$::block getCoreArea]
    foreach inst $insts {
        lassign [dict get $new [$inst getName]] x y
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------------------
set fanout_limit     $clock_fanout
set split_master     sg13g2_buf_1
set limit_margin_pct 10
set added_limit      300
set moved_limit      800

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------
set start_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} continue
    dict set start_cells [$inst getName] [list $master {*}[$inst getLocation]]
}

remove_fillers
set_route_adjustments
global_route -start_incremental

set new_cells {}
set movable {}
set touched {}
set cone_of {}
set removed 0
dict for {prefix plan} $plans {
    set inner {}
    foreach inst [dict get $plan cells] {
        foreach iterm [signal_iterms $inst] {
            lappend inner [$iterm getNet]
        }
    }
    foreach inst [dict get $plan cells] {
        odb::dbInst_destroy $inst
        incr removed
    }
    foreach net [lsort -unique $inner] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    lappend touched {*}[dict get $plan boundary]

    set nets [dict get $plan ports]
    set cells {}
    foreach cell $cone_cells {
        lassign $cell master connections outputs name
        if {$name in [dict get $plan dropped]} continue
        set inst_name $prefix[database_name eco_[string trimleft $name _]]
        set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
        if {$inst eq "NULL"} {
            error "eco_scale: $inst_name exists already"
        }
        foreach {pin net_name} $connections {
            if {![dict exists $nets $net_name]} {
                set net [odb::dbNet_create $block $prefix[database_name eco_[string trimleft $net_name _]]]
                if {$net eq "NULL"} {
                    error "eco_scale: net $net_name of the new cone exists already"
                }
                dict set nets $net_name $net
                lappend touched $net
            }
            [$inst findITerm $pin] connect [dict get $nets $net_name]
        }
        lappend cells $inst
        dict set movable $inst_name 1
        dict set cone_of $inst_name $prefix
    }
    spread_cells $cells [dict get $plan centroid]
    lappend new_cells {*}$cells
    puts "eco_scale: $prefix, [llength [dict get $plan cells]] cells removed and [llength $cells] added"
}

# Copies of an input bit that no cell reads any more
set idle 1
set cleaned 0
while {$idle} {
    set idle 0
    foreach net [lsort -unique $touched] {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        foreach iterm [signal_iterms $inst] {
            lappend touched [$iterm getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set touched [lsearch -all -inline -not -exact $touched $net]
        set idle 1
        incr cleaned
    }
}
puts "eco_scale: $removed cells removed, [llength $new_cells] added, $cleaned idle copies removed"

# ------------------------------------------------------------------------------
# Fanout of the extrinsic bits
# ------------------------------------------------------------------------------
# The new cone reads some extrinsic bits more often than the old one did, and
# their flops then drive more than the fanout limit. The new cone's loads of
# such a net move behind a buffer of their own, so the start's loads keep
# their net as it was.
set splits 0
foreach net [lsort -unique $touched] {
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $movable [[$driver getInst] getName]]} continue
    set new_loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $movable [[$iterm getInst] getName]]} continue
        set iterm
    }]
    while {[load_count $net] > $fanout_limit && [llength $new_loads] > 1} {
        set group     [lrange $new_loads 0 [expr {$fanout_limit - 1}]]
        set new_loads [lrange $new_loads $fanout_limit end]
        set prefix    [dict get $cone_of [[[lindex $group 0] getInst] getName]]
        incr splits
        set buffer [odb::dbInst_create $block [$db findMaster $split_master] ${prefix}eco_split_$splits]
        set copy   [odb::dbNet_create $block ${prefix}eco_split_net_$splits]
        if {$buffer eq "NULL" || $copy eq "NULL"} {
            error "eco_scale: ${prefix}eco_split_$splits exists already"
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $copy
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            set box [[$load getInst] getBBox]
            set sum_x [expr {$sum_x + [$box xCenter]}]
            set sum_y [expr {$sum_y + [$box yCenter]}]
            $load disconnect
            $load connect $copy
        }
        set master [$buffer getMaster]
        $buffer setOrient R0
        $buffer setLocation [expr {round($sum_x / [llength $group] - [$master getWidth] / 2.0)}] \
                            [expr {round($sum_y / [llength $group] - [$master getHeight] / 2.0)}]
        $buffer setPlacementStatus PLACED
        dict set movable [$buffer getName] 1
        lappend new_cells $buffer
        lappend touched $copy
    }
    if {[load_count $net] > $fanout_limit} {
        error "eco_scale: [$net getName] keeps [load_count $net] loads over the fanout limit of $fanout_limit"
    }
}
puts "eco_scale: $splits buffers split the new loads off start nets over the fanout limit"

# ------------------------------------------------------------------------------
# Repair of the new nets
# ------------------------------------------------------------------------------
# Repair sees only the nets that new cells drive. Every start cell and every
# other net is held, so that the start's nets keep their loads. The margin
# leaves room for what routing and the sign-off extraction add.
set own_nets {}
foreach name [dict keys $movable] {
    foreach iterm [signal_iterms [$block findInst $name]] {
        if {[$iterm isOutputSignal]} {
            dict set own_nets [[$iterm getNet] getName] 1
        }
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
foreach net [$block getNets] {
    if {[dict exists $own_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
repair_design -cap_margin $limit_margin_pct -slew_margin $limit_margin_pct
foreach object $held {
    $object setDoNotTouch 0
}

# Cells that repair added join the change
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [dict exists $movable $name]} continue
    dict set movable $name 1
    lappend new_cells $inst
    foreach iterm [signal_iterms $inst] {
        lappend touched [$iterm getNet]
    }
}

legalize $movable
route_nets $touched

# ------------------------------------------------------------------------------
# Timing of the new cones
# ------------------------------------------------------------------------------
extract_corners
set cone_pins [output_pins $new_cells]

# Repair runs only if the new cones miss. Every cell and net off the missing
# paths through them is set dont_touch for it, because repair_timing would
# otherwise also pad ends elsewhere that meet hold narrowly, and may change
# the clock tree for a small miss. Registers, macros and clock nets stay
# fenced on the paths too.
if {[cone_misses $cone_pins]} {
    set open {}
    foreach corner [dict keys $corner_capacitance] {
        foreach {kind margin} [list max $setup_margin_ns min $eco_hold_margin_ns] {
            foreach path [find_timing_paths -through $cone_pins -path_delay $kind -corner $corner \
                              -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    foreach cell [get_cells -quiet -of_objects $pin] {
                        dict set open [sta::sta_to_db_inst $cell] 1
                    }
                    foreach net [get_nets -quiet -of_objects $pin] {
                        dict set open [sta::sta_to_db_net $net] 1
                    }
                }
            }
        }
    }
    set fenced {}
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set masters [$inst getName] [$master getName]
        if {[$inst isDoNotTouch]} continue
        if {[dict exists $open $inst] && ![$master isSequential] && ![$master isBlock]} continue
        $inst setDoNotTouch 1
        lappend fenced $inst
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} continue
        if {[dict exists $open $net] && [$net getSigType] ne "CLOCK"} continue
        $net setDoNotTouch 1
        lappend fenced $net
    }
    puts "eco_scale: [dict size $open] cells and nets on the missing paths are open to repair"

    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin_ns
    repair_timing -hold -hold_margin $eco_hold_margin_ns
    foreach object $fenced {
        $object setDoNotTouch 0
    }

    set changed {}
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        dict set changed $name 1
        foreach iterm [signal_iterms $inst] {
            lappend nets [$iterm getNet]
        }
    }
    puts "eco_scale: repair changed or added [dict size $changed] cells"
    legalize [dict merge $movable $changed]
    route_nets $nets
    extract_corners
    lappend touched {*}$nets
}

# ------------------------------------------------------------------------------
# Limits on the change's nets
# ------------------------------------------------------------------------------
set change_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] &&
        [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} continue
    lappend touched {*}[lmap iterm [signal_iterms $inst] { $iterm getNet }]
}
foreach net [lsort -unique $touched] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        lappend change_nets $net
    }
}
set violations [limit_violations $change_nets $report_dir/eco_scale_limits.rpt]
puts "eco_scale: [llength $change_nets] nets of the change checked for slew, capacitance and fanout"
if {[llength $violations]} {
    foreach violation $violations {
        puts "eco_scale: over a limit at $violation"
    }
    error "eco_scale: [llength $violations] pins of the change's nets break a slew, capacitance or fanout limit"
}

# ------------------------------------------------------------------------------
# Fill and results
# ------------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement

report_cone_paths $new_cells $report_dir/eco_scale_after.rpt "after"
report_worst_slack -max
report_worst_slack -min

# Counts against the start
set added   0
set resized 0
set moved   0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    incr kept
    lassign [dict get $start_cells $name] start_master x y
    if {$start_master ne $master} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
set removed [expr {[dict size $start_cells] - $kept}]
puts "eco_scale: cells added $added, resized $resized, moved $moved, removed $removed"
if {$added + $resized > $added_limit || $moved > $moved_limit} {
    error "eco_scale: $added added, $resized resized and $moved moved, over the limits"
}

save_stage final 1
write_verilog -remove_cells [get_lib_cells $filler_cells] $build_dir/final.v
