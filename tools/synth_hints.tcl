# ==============================================================================
# synth_hints.tcl : synthesis rerun that writes eqcheck's stages and hints
# ==============================================================================
# The flow's script runs unchanged inside two wrappers. The stages and hints
# leave the netlist as it is, which the rule compares with the flow's.

rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::env(HINTS_DIR).stages
    write_hints $::env(HINTS_DIR)
}

rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
    flow_set_thread_count $::env(HINTS_THREADS)
}

source [file join [file dirname [info script]] synth.tcl]
