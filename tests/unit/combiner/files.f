--timescale 1ns/1ps
../../../rtl/npusch_constants.sv
../../../rtl/sincos_table.sv
../../../rtl/allocation_control.sv
../../../rtl/ingress.sv
../../../rtl/channel_estimator.sv
../../../rtl/frequency_loop.sv
../../../rtl/combiner.sv
../../../rtl/clock_gate.sv
../../../rtl/sram_512x64.sv
../../../rtl/sram_256x64.sv
tb_front_end.sv
