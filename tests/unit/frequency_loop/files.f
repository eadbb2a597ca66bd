--timescale 1ns/1ps
../../../rtl/npusch_constants.sv
../../../rtl/frequency_loop.sv
../../../rtl/clock_gate.sv
tb_frequency_loop.sv
