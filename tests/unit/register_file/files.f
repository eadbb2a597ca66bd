--timescale 1ns/1ps
../../../rtl/register_file.sv
../../../rtl/phase_flag.sv
../../../rtl/clock_gate.sv
sg13g2_slgcp_1.sv
tb_register_file.sv
