set ::clock_tree_built 1
source flow/open.tcl

# Only fill cells go in after routing: they carry nothing but the rails, which the
# wires already keep clear of.
filler_placement $::env(FILL_CELLS)
check_placement
source flow/supplies.tcl
drt::check_drc -output_file $::env(REPORTS)/fill_drc.rpt
set violations [regexp -all {violation type} [read [open $::env(REPORTS)/fill_drc.rpt]]]
puts "router violations: $violations"
if {$violations > 0} {
  error "the router left $violations violations: see $::env(REPORTS)/fill_drc.rpt"
}

source flow/save.tcl
