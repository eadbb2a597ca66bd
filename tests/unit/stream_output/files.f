--timescale 1ns/1ps
../../../rtl/stream_output.sv
../../../rtl/phase_flag.sv
../../../rtl/clock_gate.sv
tb_stream_output.sv
