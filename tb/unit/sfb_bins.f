--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=#0
rtl/sfb_clock_gate.sv
rtl/sfb_cos_rom.sv
rtl/sfb_rotator.sv
rtl/sfb_bins.sv
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/unit/sfb_bins_tb.sv
