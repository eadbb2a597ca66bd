# ==============================================================================
# npusch_rx_eco1.toml : sign-off configuration of the first late change
# ==============================================================================

include = ["signoff/npusch_rx.limits.toml", "signoff/npusch_rx.common.toml"]
name    = "npusch_rx-eco1"
design  = "build/eco1/design.json"

[files]
synth = "build/eco1/synth.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

# ------------------------------------------------------------------------------
# Change against the routed base
# ------------------------------------------------------------------------------
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the extrinsic scaling by 11/16 replaces the cells of each SISO's extrinsic_scale cone and keeps the rest"

[[goal]]
figure = "eco_changed"
value  = "cells_added + cells_resized"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 800
