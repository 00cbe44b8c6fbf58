source flow/open.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

source flow/save.tcl
