source flow/open.tcl

estimate_parasitics -placement
puts "mode [file rootname [file tail $::env(MODE_SDC)]]"
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
