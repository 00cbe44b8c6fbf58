include = "signoff/sfb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/sfb.v"
def = "build/final/sfb.def"
gds = "build/final/sfb.gds"

# MODES

[[mode]]
name = "mode_a"
sdc = ["constraints/sfb_mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/sfb_mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfb_shift.sdc"]

# MACROS

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"

# PORTS

# The specification gives no scan budget: scan ports get 10 ns on scan_clk in shift.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Clocks, resets and test inputs have the same driver and load as the data ports.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SRAM PINS

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the kit's SRAM views set a 0.04 ns slew limit on address and mask pins that no cell meets; the SDC's transition limit holds them"
