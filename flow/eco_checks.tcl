# ==============================================================================
# eco_checks.tcl : load count and limit checks of an ECO stage
# ==============================================================================
# Sourced by the ECO stages, which set eco_stage to their name for messages.

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Slew, capacitance and fanout rows of every net at each corner. A net that
# gives no row stops the stage, since its limits would go unchecked.
proc limit_violations {nets file} {
    close [open $file w]
    foreach corner [dict keys $::corner_capacitance] {
        foreach net $nets {
            set found [get_nets -quiet [$net getName]]
            if {[llength $found] != 1} {
                error "$::eco_stage: the timer finds [llength $found] nets for [$net getName]"
            }
            set out [open $file a]
            puts $out "corner $corner net [$net getName]"
            close $out
            set mark [file size $file]
            report_check_types -max_slew -max_capacitance -max_fanout -net $found -corner $corner -digits 4 >> $file
            if {[file size $file] == $mark} {
                error "$::eco_stage: no limit report for [$net getName]"
            }
        }
    }
    set in [open $file]
    set rows 0
    set violations {}
    set corner ""
    foreach line [split [read $in] \n] {
        if {[regexp {^corner (\S+) net} $line -> corner]} continue
        if {[regexp {\((MET|VIOLATED)\)\s*$} $line -> verdict]} {
            incr rows
            if {$verdict eq "VIOLATED"} {
                lappend violations "$corner: [string trim $line]"
            }
        }
    }
    close $in
    if {$rows < [llength $nets] * [dict size $::corner_capacitance]} {
        error "$::eco_stage: $rows limit rows for [llength $nets] nets at [dict size $::corner_capacitance] corners"
    }
    return $violations
}
