# Shift puts scan_clk on every root, so the scan paths between trees see other hold
# times than in the functional modes. A second round repairs them under the shift
# constraints.
set ::env(MODE_SDC) $::env(SHIFT_SDC)

# The functional round has mended the limits. Here the design repair's buffers came
# out on long detours through the hold buffers of the same round, before them (run
# R17, 1.57 ns of slew at sign-off) or after them (R20, R21, up to 2.68 ns), so this
# round mends hold alone.
set ::env(ECO_DESIGN_REPAIR) none
source flow/eco.tcl
