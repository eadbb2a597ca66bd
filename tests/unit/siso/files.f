--timescale 1ns/1ps
../../../rtl/siso.sv
../../../rtl/extrinsic_scale.sv
../../../rtl/clock_gate.sv
tb_siso.sv
