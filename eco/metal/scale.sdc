# ==============================================================================
# scale.sdc : budget of the extrinsic scaler mapped onto spare kinds
# ==============================================================================

# The routed base gives the scaler's cone about 6 ns between the SISO's
# lambda_extrinsic and extrinsic registers. Spare cells of the smallest drive
# and their wires took 2.4 times the estimate of a cone mapped to 3.5 ns, so
# the cone is mapped to 2.5 ns, which the scale field's counts still hold.
create_clock -name virtual -period 2.5
set_input_delay  0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
