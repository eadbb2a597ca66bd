# ==============================================================================
# npusch_rx_metal.toml : sign-off of both late changes in metal alone
# ==============================================================================

include = ["signoff/npusch_rx.limits.toml", "signoff/npusch_rx.common.toml"]
name    = "npusch_rx-metal"
design  = "build/metal/design.json"

[files]
synth = "build/metal/synth.v"
def   = "build/metal/final.def"
gds   = "build/metal/final.gds"

# ------------------------------------------------------------------------------
# Change against the routed base
# ------------------------------------------------------------------------------
# The ten flops that take the threshold are spare flops of the loop field,
# whose clock pins the base already hangs on leaves of the register file's
# root gate, so the clock tree stays whole. Every other cell, fill and tie
# of the base stands where it stood, and TopMetal1 with its vias carries the
# supply grid unchanged.
[frozen]
start  = "build/flow/final.def"
keep   = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "both late changes are wired to spare cells of the base on Metal1 to Metal5, and the threshold flops are spare flops that the base already clocks from the LOOP_CONTROL fields' gate"

[[goal]]
figure = "eco_changed"
value  = "cells_added + cells_resized + cells_moved + cells_removed"
max    = 0
