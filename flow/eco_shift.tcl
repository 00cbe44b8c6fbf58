# Shift puts scan_clk on every root, so the scan paths between trees see other hold
# times than in the functional modes. A second round repairs them under the shift
# constraints.
set ::env(MODE_SDC) $::env(SHIFT_SDC)
source flow/eco.tcl
