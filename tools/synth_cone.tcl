# ==============================================================================
# synth_cone.tcl : gatesyn synthesis of one changed module alone
# ==============================================================================
# The flow's script runs unchanged inside two wrappers, so that libraries,
# dont-use list, tie cells and register policy stay those of the block. The
# module has no clock of its own. Its budget is the block's clock period, with
# inputs and outputs at a fifth of it, in place of the block's constraints.

proc read_sdc {args} {}

rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -period $::env(CONE_PERIOD_NS)
}

source [file join [file dirname [info script]] synth.tcl]
