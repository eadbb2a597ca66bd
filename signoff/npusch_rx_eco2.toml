# ==============================================================================
# npusch_rx_eco2.toml : sign-off configuration of the second late change
# ==============================================================================

include = ["signoff/npusch_rx.limits.toml", "signoff/npusch_rx.common.toml"]
name    = "npusch_rx-eco2"
design  = "build/eco2/design.json"

[files]
synth = "build/eco2/synth.v"
def   = "build/eco2/final.def"
gds   = "build/eco2/final.gds"

# ------------------------------------------------------------------------------
# Change against the routed first change
# ------------------------------------------------------------------------------
# The ten threshold flops are new sinks of the clock tree, and so are the
# leaf buffers that the stage copies where the gate's leaves are full. The
# flops are named as synthesis names them (u_register_file.hold_threshold[0]
# $_DFFE_PP0P_ to [9]), so the stage must keep those names for the exception
# to match.
[frozen]
start  = "build/eco1/final.def"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_register_file.hold_threshold*"]
reason = "the integrator hold adds the ten HOLD_THRESHOLD flops of LOOP_CONTROL[21:12] below the clock gate of the other LOOP_CONTROL fields; on the 1.5 base that gate's leaves have room for them, so the stage adds no leaf buffer (it copies one, named u_register_file.eco_leaf_N, only where the leaves are full) and keeps the rest"

[[goal]]
figure = "eco_changed"
value  = "cells_added + cells_resized"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 800
