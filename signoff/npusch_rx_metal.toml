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
# The ten spare flops that take the threshold become sinks of the clock tree,
# on leaves of the LOOP_CONTROL fields' gate. That gate's leaves had room for
# nine, so one spare buffer copies a leaf buffer for the tenth, as plan
# section 9.6 allows. The names are those of the stage's spare report
# (build/metal/reports/eco_metal_spares.rpt). Every other cell, fill and tie
# of the base stands where it stood, and TopMetal1 with its vias carries the
# supply grid unchanged.
[frozen]
start  = "build/flow/final.def"
keep   = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = ["spare_frequency_0_0_flop_1", "spare_frequency_0_0_flop_2", "spare_frequency_0_1_flop_1",
          "spare_frequency_0_1_flop_2", "spare_frequency_0_2_flop_1", "spare_frequency_0_2_flop_2",
          "spare_frequency_0_3_flop_2", "spare_frequency_0_4_flop_2", "spare_frequency_0_5_flop_2",
          "spare_loop_0_0_flop_1", "spare_loop_0_2_buf_1"]
reason = "both late changes are wired to spare cells of the base on Metal1 to Metal5; the ten spare flops that hold HOLD_THRESHOLD join leaves of the LOOP_CONTROL fields' clock gate, nine on leaves with room and one behind a spare buffer that copies a full leaf's buffer, so they and that buffer are new to the clock tree, and no sink of the base moves"

[[goal]]
figure = "eco_changed"
value  = "cells_added + cells_resized + cells_moved + cells_removed"
max    = 0
