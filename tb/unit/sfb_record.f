--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=#0
rtl/sfb_clock_gate.sv
rtl/sfb_sram_512x32.sv
rtl/sfb_playout.sv
rtl/sfb_parser.sv
rtl/sfb_mapper_rom.sv
rtl/sfb_interp_rom.sv
rtl/sfb_mapper.sv
rtl/sfb_interp.sv
rtl/sfb_carrier_phase.sv
rtl/sfb_loops.sv
rtl/sfb_resampler.sv
rtl/sfb_carrier_path.sv
-v $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/unit/sfb_record_tb.sv
