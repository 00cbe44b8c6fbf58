source flow/open.tcl

# The placed design is routed globally once, without repair, to see where the
# channels and the logic regions run out of tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clean [check_routability -allow_congestion -report_file $::env(REPORTS)/congestion.rpt]
puts "routable [expr {$clean ? "yes" : "no"}]"
global_route -allow_congestion
report_wire_length -net * -summary
