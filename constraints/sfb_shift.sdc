# CLOCKS

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE

# Test mode puts scan_clk on every root, past the glitch-free mux at the core root, and
# takes each domain's reset straight from its port.
set_case_analysis 1 [get_ports test_mode]

# Shift: every clock gate is held open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT DRIVE AND LOAD

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {if_i* if_q* if_valid if_frame}]

# SCAN PORTS

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS

# No data crosses the functional ports while shifting, and their budgets belong to the
# functional modes. Their paths stay bounded as asynchronous ones, so that no register
# far from the scan_clk mean has to meet a tester budget.
set functional_inputs [get_ports {ing_data* ing_valid ing_first ing_last frame_strobe ring_din*}]
set functional_outputs [get_ports {ing_ready if_i* if_q* if_valid if_frame ring_dout*}]
set_max_delay 9.0 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 9.0 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# CROSSINGS

# The crossings of the functional modes run between trees of different latency, which
# shift puts on one clock. Their hold checks go: the first synchroniser stages are outside
# the chains and feed only data inputs that scan_en deselects, and the held words land on
# deselected data inputs themselves. The exception check proves both on the netlist.
set ::shift_hold_cut [get_pins -quiet {
  *_sync.stage_q[0]*/D
  u_parser.in_data_q*/D u_parser.in_first_q*/D u_parser.in_last_q*/D
  u_regfile.access_*/D
  u_ring_node.rdata_q*/D u_ring_node.error_q*/D
}]
if {[llength $::shift_hold_cut]} {
  set_false_path -hold -to $::shift_hold_cut
}

# RESETS

# In test mode the reset ports drive the clear pins of every domain directly, so the
# bound covers the whole reset network. A reset may move only while scan_clk is stopped,
# so its release is not timed.
set reset_ports [get_ports {core_rst_n pkt_rst_n ring_rst_n}]
set_max_delay 9.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# DESIGN RULES

# OpenSTA takes no pins here, so the limit is the design's. It also binds the SRAM address
# and mask pins, whose kit limit of 0.04 ns no cell meets; 0.5 ns is what the macros'
# Liberty allows on their other inputs.
set_max_transition 0.5 [current_design]
