set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

# LAYERS

# Capacity is cut here and nowhere earlier, because the placer reads the same
# adjustments and spreads the cells for them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE

# The router accepts edges over their capacity where other layers have room, so the
# stage counts the edges of the report, which is written only when there are some.
set overflow_report $::env(REPORTS)/global_route_overflow.rpt
file delete $overflow_report
global_route -congestion_report_file $overflow_report
report_wire_length -net * -summary

# REPAIR

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TREE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement
source flow/supplies.tcl

proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  return [llength [regexp -all -inline {violation type} [read [open $report]]]]
}

# The repairs add cells in the crowded bands, and the incremental route may leave an
# edge or two over there. The whole design is then routed again before it is judged.
set overflow [overflow_edges $overflow_report]
if {$overflow > 0} {
  puts "incremental global route overflow: $overflow edges, routing again"
  file delete $overflow_report
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_report_file $overflow_report
  set overflow [overflow_edges $overflow_report]
}
puts "global route overflow: $overflow edges"
if {$overflow > 0} {
  error "global route overflows on $overflow edges: see $overflow_report"
}

estimate_parasitics -global_routing
report_design_area
foreach corner $::env(CORNERS) {
  puts [format "%s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 3
report_tns -min -digits 3

source flow/save.tcl
