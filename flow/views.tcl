set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

# ABSTRACT

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}

# NETLISTS

# The plain netlist leaves out the cells that only fill rows or tie wells. The one with
# supplies keeps every cell of the layout, as LVS against the GDS needs them.
if {[info exists ::env(NETLIST_VIEW)]} {
  write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(NETLIST_VIEW)
  write_verilog -include_pwr_gnd $::env(POWER_NETLIST_VIEW)
}

# TIMING MODEL

# Only one corner is loaded, so that the model takes no other corner's delays. The mode
# comes from the constraints read, so each mode has a library of its own.
if {[info exists ::env(LIBERTY)]} {
  write_timing_model -library_name $::env(MODEL_NAME) -corner $::env(CORNERS) $::env(LIBERTY)
}

# CONSTRAINTS

# The mode's constraints are written as the layout resolves them, with each port budget
# against the register clock pin nearest the mean arrival of the routed tree. With two
# corners loaded the writer names the slow library on every port driver, which would
# fail at the fast corner, so the driver is left to the library of the corner timed.
# Commands written once for each corner are kept once.
if {[info exists ::env(SDC)]} {
  write_sdc $::env(SDC).written
  set input [open $::env(SDC).written]
  set output [open $::env(SDC) w]
  set seen [dict create]
  set continued 0
  while {[gets $input line] >= 0} {
    regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
    set whole [expr {!$continued && [string match {set_*} $line] && ![string match {*\\} $line]}]
    set continued [string match {*\\} $line]
    if {$whole && [dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
    puts $output $line
  }
  close $input
  close $output
  file delete $::env(SDC).written
}
