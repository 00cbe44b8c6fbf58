--timescale 1ns/1ps
rtl/sfb_sync.sv
rtl/sfb_reset_sync.sv
rtl/sfb_regfile.sv
rtl/sfb_ring_node.sv
tb/unit/sfb_ring_tb.sv
