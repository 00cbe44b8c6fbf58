kind = "block"
kit = "sky130hd"
cells = 180000                      # ceiling: twice the 90,000-cell estimate

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "met4"                  # signals on met1 to met4
top_supply_layer = "met5"           # met5 carries the grid

[power]
macro_mw."sky130_sram_1kbyte_1rw1r_32x256_8" = 5.0
macro_mw."sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0

[timing]
max_delay_ns = 9.0                  # bound on every crossing and asynchronous input

# CLOCKS

[[timing.clock]]
name = "core"
modes = ["mode_a"]
period_ns = 9.042
uncertainty_ns = [0.05, 0.271]

[[timing.clock]]
name = "core"
modes = ["mode_b"]
period_ns = 10.850
uncertainty_ns = [0.05, 0.326]

[[timing.clock]]
name = "samp_a"
modes = ["mode_a", "mode_b"]
period_ns = 9.042
uncertainty_ns = [0.05, 0.271]

[[timing.clock]]
name = "samp_b"
modes = ["mode_a", "mode_b"]
period_ns = 10.850
uncertainty_ns = [0.05, 0.326]

[[timing.clock]]
name = "pkt_clk"
modes = ["mode_a", "mode_b"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "ring_clk"
modes = ["mode_a", "mode_b"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS

[[timing.port]]
name = "ing_*"                      # west edge, pkt_clk
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "if_*"                       # east edge, core
modes = ["mode_a"]
output_ns = [0.0, 4.5]
load_ff = 30

[[timing.port]]
name = "if_*"
modes = ["mode_b"]
output_ns = [0.0, 5.4]
load_ff = 30

[[timing.port]]
name = "frame_strobe"               # south edge, core
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "ring_d*"                    # south edge, ring_clk
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# GOALS

# Outline 2833 x 2179 um, fixed at RTL freeze from 55 % utilisation at 1.3:1.
[[goal]]
figure = "die_area_um2"
min = 6173000
max = 6173200

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.29
max = 1.31

[[goal]]
figure = "bench_if_samples_per_kcycle"
min = 1000
