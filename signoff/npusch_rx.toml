# ==============================================================================
# npusch_rx.toml : sign-off configuration of the base revision
# ==============================================================================

include = ["signoff/npusch_rx.limits.toml", "signoff/npusch_rx.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
