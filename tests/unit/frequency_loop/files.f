--timescale 1ns/1ps
../../../rtl/npusch_constants.sv
../../../rtl/frequency_loop.sv
../../../rtl/clock_gate.sv
sg13g2_slgcp_1.sv
tb_frequency_loop.sv
