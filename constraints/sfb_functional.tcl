# SOURCES

if {$core_source eq "samp_a"} {
  set other_source samp_b
  set core_branch a
} else {
  set other_source samp_a
  set core_branch b
}

# CLOCKS

create_clock -name samp_a -period 9.042 [get_ports samp_a]
create_clock -name samp_b -period 10.850 [get_ports samp_b]
create_clock -name pkt_clk -period 16.0 [get_ports pkt_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# The core root passes whole pulses of the selected source, so core is that source
# undivided. Defined on the root pin, it also keeps the other source off the core sinks.
create_generated_clock -name core -source [get_ports $core_source] -master_clock $core_source \
  -divide_by 1 [get_pins u_clocking.u_core_root.u_out/Y]

set_clock_uncertainty -setup 0.271 [get_clocks samp_a]
set_clock_uncertainty -setup 0.326 [get_clocks samp_b]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core]
set_clock_uncertainty -setup 0.48 [get_clocks pkt_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE

# Mission mode: the port clocks drive the roots and each reset passes its synchroniser.
# test_mode is static and held in every mode, so no path from it is left to bound.
set_case_analysis 0 [get_ports test_mode]

# No shift, so every clock gate follows its run enable alone.
set_case_analysis 0 [get_ports scan_en]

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

# PORT BUDGETS

source /opt/signoff/sdc.tcl

# ingress, west edge
set outside [at_mean_arrival pkt_clk]
set ingress_inputs [get_ports {ing_data* ing_valid ing_first ing_last}]
set_input_delay {*}$outside -max 7.2 $ingress_inputs
set_input_delay {*}$outside -min 0.0 $ingress_inputs
set_output_delay {*}$outside -max 7.2 [get_ports ing_ready]
set_output_delay {*}$outside -min 0.0 [get_ports ing_ready]

# IF output, east edge
set outside [at_mean_arrival core]
set if_outputs [get_ports {if_i* if_q* if_valid if_frame}]
set_output_delay {*}$outside -max $if_output_max $if_outputs
set_output_delay {*}$outside -min 0.0 $if_outputs

# frame strobe, south edge
set_input_delay {*}$outside -max 4.0 [get_ports frame_strobe]
set_input_delay {*}$outside -min 0.0 [get_ports frame_strobe]

# register ring, south edge
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports ring_din*]
set ring_outputs [get_ports ring_dout*]
set_input_delay {*}$outside -max 18.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 18.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# CROSSINGS

# Each crossing lands in a synchroniser, or is a Gray pointer or a held word whose
# qualifier is synchronised. The bound keeps a word's bits within one core period of
# each other; the hold check goes, since the receiver takes either edge.

# ingress FIFO: pointers and reset levels each way
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks pkt_clk] -to [get_clocks core]
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks core]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core] -to [get_clocks pkt_clk]
set_false_path -hold -from [get_clocks core] -to [get_clocks pkt_clk]

# register transfer: request and held words in, acknowledge, read data and core_up out; CLK_SEL in
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core] -to [get_clocks ring_clk]

# mux select into the idle branch, and that branch's enable into frame timing
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core] -to [get_clocks $other_source]
set_false_path -hold -from [get_clocks core] -to [get_clocks $other_source]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks $other_source] -to [get_clocks core]
set_false_path -hold -from [get_clocks $other_source] -to [get_clocks core]

# branch enables fed back between the two sources
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks samp_a] -to [get_clocks samp_b]
set_false_path -hold -from [get_clocks samp_a] -to [get_clocks samp_b]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks samp_b] -to [get_clocks samp_a]
set_false_path -hold -from [get_clocks samp_b] -to [get_clocks samp_a]

# The branch that drives the core shares its source, so its two synchroniser inputs would
# be timed as synchronous paths across the whole root delay. They are crossings all the
# same: the select is sampled by two source stages, and frame timing waits until two core
# stages read only the new branch, so a capture one edge early or late changes nothing.
# The select moves only at a frame end with the data path held. The testbench assertion
# core_source_steady fails when an IF output changes off the rising edges of the source in use.
set select_stage [get_pins "u_clocking.u_mux.u_${core_branch}_sync.stage_q\[0\]*/D"]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core] -to $select_stage
set_false_path -hold -from [get_clocks core] -to $select_stage
# Frame timing acts on the branch enables only while it holds the data path for the switch.
# The testbench assertion switch_output_quiet fails when an IF output changes in that time.
set enable_stage [get_pins {u_frame_timing.u_on_sync.stage_q[0]*/D}]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks $core_source] -to $enable_stage
set_false_path -hold -from [get_clocks $core_source] -to $enable_stage

# SCAN INPUTS OF THE MUX FLOPS

# Where a chain passes from a core lockup latch into a branch flop of the glitch-free mux,
# the hop is timed from the end of the core tree to a flop next to the root, half a cycle
# later. scan_en is 0 in this mode, so no scan input is selected; the hop keeps only the
# crossing bound. The exception check proves that every scan-enable pin of these flops
# reads 0 here.
set ::scan_hop_inputs [get_pins -quiet u_clocking.u_mux.*/SCD]
if {[llength $::scan_hop_inputs]} {
  set_max_delay 9.0 -ignore_clock_latency -to $::scan_hop_inputs
}

# RESETS

# The reset ports are asynchronous. With test_mode at 0 each reaches only the clear pins of
# its synchronisers, whose first stage takes the release; the assertion is bounded.
set reset_ports [get_ports {core_rst_n pkt_rst_n ring_rst_n}]
set_max_delay 9.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# SCAN PORTS

# The chains carry no data in these modes, so their ports are bounded as asynchronous
# ones. The layout flow stitches the chains; before that no path reaches these ports.
if {[llength [get_fanout -from [get_ports scan_in*] -endpoints_only]]} {
  set_max_delay 9.0 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay 9.0 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}

# DESIGN RULES

# OpenSTA takes no pins here, so the limit is the design's. It also binds the SRAM address
# and mask pins, whose kit limit of 0.04 ns no cell meets; 0.5 ns is what the macros'
# Liberty allows on their other inputs.
set_max_transition 0.5 [current_design]
