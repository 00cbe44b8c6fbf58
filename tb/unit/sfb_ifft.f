--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=#0
rtl/sfb_clock_gate.sv
rtl/sfb_cos_rom.sv
rtl/sfb_rotator.sv
rtl/sfb_ifft_delay.sv
rtl/sfb_ifft_butterfly.sv
rtl/sfb_ifft_commutator.sv
rtl/sfb_ifft_sixteenth.sv
rtl/sfb_ifft_swap.sv
rtl/sfb_ifft_output_buffer.sv
rtl/sfb_ifft.sv
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/unit/sfb_ifft_tb.sv
