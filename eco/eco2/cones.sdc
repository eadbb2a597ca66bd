# ==============================================================================
# cones.sdc : budget of the integrator-hold patch cones
# ==============================================================================

# A virtual clock of 1.5 ns maps the cones for depth rather than area, so the
# register paths that they join keep their slack in the routed start.
create_clock -name virtual -period 1.5
set_input_delay  0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
