set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

# The ratio margin leaves room for the longer wires that detailed routing draws. The
# repair's diodes and repeaters get their routes in the same incremental session.
global_route -start_incremental
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
check_placement
source flow/supplies.tcl
puts "antenna violations [check_antennas -report_file $::env(REPORTS)/antenna_global.rpt]"

source flow/save.tcl
