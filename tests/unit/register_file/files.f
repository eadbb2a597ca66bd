--timescale 1ns/1ps
../../../rtl/register_file.sv
../../../rtl/phase_flag.sv
../../../rtl/clock_gate.sv
tb_register_file.sv
