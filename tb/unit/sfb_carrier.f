--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=#0
rtl/sfb_clock_gate.sv
rtl/sfb_mapper_rom.sv
rtl/sfb_interp_rom.sv
rtl/sfb_mapper.sv
rtl/sfb_interp.sv
rtl/sfb_carrier_phase.sv
rtl/sfb_loops.sv
rtl/sfb_resampler.sv
rtl/sfb_carrier_path.sv
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/unit/sfb_carrier_tb.sv
