--timescale 1ns/1ps
rtl/sfb_sram_512x32.sv
rtl/sfb_playout.sv
rtl/sfb_parser.sv
-v $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/unit/sfb_parser_tb.sv
