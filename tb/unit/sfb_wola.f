--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=#0
rtl/sfb_clock_gate.sv
rtl/sfb_sram_256x32.sv
rtl/sfb_wola_coef_rom.sv
rtl/sfb_wola_control.sv
rtl/sfb_wola_rotate.sv
rtl/sfb_wola_multiplier.sv
rtl/sfb_wola_adder_tree.sv
rtl/sfb_wola.sv
-v $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/unit/sfb_wola_tb.sv
