--timescale 1ns/1ps
../../../rtl/turbo_decoder.sv
../../../rtl/turbo_load.sv
../../../rtl/turbo_crossbar.sv
../../../rtl/siso.sv
../../../rtl/qpp_address.sv
../../../rtl/crc24a_check.sv
../../../rtl/extrinsic_scale.sv
../../../rtl/clock_gate.sv
../../../rtl/sram_2p_256x32.sv
tb_turbo_decoder.sv
