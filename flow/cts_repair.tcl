set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

# DESIGN RULES

# test_mode is held in every mode, so its nets are timed for slew only while it is
# free here.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# SETUP AND HOLD

# Setup is repaired at the slow corner and hold at the fast one, with a margin for
# what routing and extraction add to the early paths.
repair_timing -setup -setup_margin $::env(TREE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
source flow/supplies.tcl

estimate_parasitics -placement
report_design_area
foreach corner $::env(CORNERS) {
  puts [format "%s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/save.tcl
