# Port budgets follow the tree once it is built, as in the stages after it.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
source flow/open.tcl
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# PARASITICS

set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
  }
  default {
    error "no parasitics called $parasitics"
  }
}

# SLACK

puts "mode [file rootname [file tail $::env(MODE_SDC)]] on $parasitics parasitics"
foreach corner $::env(CORNERS) {
  puts [format "corner %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
if {[info exists ::clock_tree_built]} {
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay min -fields {slew cap fanout}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
