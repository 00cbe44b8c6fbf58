--timescale 1ns/1ps
rtl/sfb_sync.sv
rtl/sfb_reset_sync.sv
rtl/sfb_ingress.sv
tb/unit/sfb_ingress_tb.sv
