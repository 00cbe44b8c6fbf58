# Shift puts scan_clk on every root, so the scan paths between trees see other hold
# times than in the functional modes. A second round repairs them under the shift
# constraints.
set ::env(MODE_SDC) $::env(SHIFT_SDC)

# The functional round has mended the limits. Here the design repair's few buffers
# came out on long detours through the hold buffers of the same round (run R17,
# 1.57 ns of slew at sign-off), so this round mends hold alone.
set ::env(ECO_DESIGN_REPAIR) 0
source flow/eco.tcl
