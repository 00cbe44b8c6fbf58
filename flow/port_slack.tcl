# DESIGN

foreach lib [concat $::env(SLACK_LIB) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SLACK_SPEF)

# CONSTRAINTS

# The project's constraints take their port budgets against the routed tree, as the
# layout stages read them. The written view must time the same without any of that.
if {$::env(SLACK_SOURCE) eq "project"} {
  set ::clock_tree_built 1
  read_sdc $::env(SLACK_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SLACK_SDC)
}

# PORT SLACK

set ports {}
foreach port [get_ports *] {
  lappend ports [list [get_full_name $port] $port]
}
set report [open $::env(SLACK_REPORT) w]
puts $report "# port direction setup hold"
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry name port
  puts $report [format "%s %s %s %s" $name [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $report
