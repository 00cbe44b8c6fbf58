set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS)/route_drc.rpt -or_seed $::env(ROUTE_SEED)
set violations [regexp -all {violation type} [read [open $::env(REPORTS)/route_drc.rpt]]]
puts "router violations: $violations"
if {$violations > 0} {
  error "the router left $violations violations: see $::env(REPORTS)/route_drc.rpt"
}
puts "antenna violations [check_antennas -report_file $::env(REPORTS)/antenna_route.rpt]"

source flow/save.tcl
