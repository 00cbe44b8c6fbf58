set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

# ABSTRACT

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}

# TIMING MODEL

# Only one corner is loaded, so that the model takes no other corner's delays.
if {[info exists ::env(LIBERTY)]} {
  write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) -corner $::env(CORNERS) $::env(LIBERTY)
}

# CONSTRAINTS

# The mode's constraints are written as the layout resolves them, with the port budgets
# taken against the mean arrival of the routed tree.
if {[info exists ::env(SDC)]} {
  write_sdc $::env(SDC)
}
