# Shift puts scan_clk on every root, so the scan paths between trees see other hold
# times than in the functional modes. A second round repairs them under the shift
# constraints.
set ::env(MODE_SDC) $::env(SHIFT_SDC)

# The functional round has mended the limits. Here the design repair's few buffers
# came out on long detours through the hold buffers of the same round (run R17,
# 1.57 ns of slew at sign-off), so this round repairs design rules only on what its
# hold buffers leave, once they stand (a hold buffer on a scan hop took 0.59 ns of
# slew without it, run R19).
set ::env(ECO_DESIGN_REPAIR) after_hold
source flow/eco.tcl
