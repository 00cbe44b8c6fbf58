--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=#0
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/switch/sfb_switch_tb.sv
