--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=#0
rtl/sfb_sync.sv
rtl/sfb_reset_sync.sv
rtl/sfb_clock_gate.sv
rtl/sfb_clock_root.sv
rtl/sfb_clock_combine.sv
rtl/sfb_clock_mux.sv
rtl/sfb_clocking.sv
rtl/sfb_frame_timing.sv
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/unit/sfb_clock_mux_tb.sv
