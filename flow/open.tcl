# VIEWS

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# The SRAMs have a typical view only, which stands in at every corner.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  read_liberty -corner $corner $::env(LIB_[string toupper $corner])
  foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN

if {[string match *.v [lindex $::env(STAGE_INPUT) 0]]} {
  read_verilog [lindex $::env(STAGE_INPUT) 0]
  link_design $::env(DESIGN)
} else {
  read_db [lindex $::env(STAGE_INPUT) 0]
}

# Extracted parasitics go in ahead of the constraints, whose port budgets are taken
# against the arrivals of the tree.
if {[info exists ::env(SPEF_FILES)]} {
  foreach corner $::env(CORNERS) spef $::env(SPEF_FILES) {
    read_spef -corner $corner $spef
  }
}
if {[info exists ::env(MODE_SDC)]} {
  read_sdc $::env(MODE_SDC)
} else {
  read_sdc $::env(FLOW_SDC)

  # The layout stages leave scan_en free, so that its buffer tree is timed and repaired
  # for slew; each mode's report holds it by case analysis.
  unset_case_analysis [get_ports scan_en]
}
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

# PLACEMENT PADDING

# The tie cell breaks a diffusion rule beside some cells unless it keeps a site free
# on either side. The cell pairs that break npc.2 side by side are parted as well, at
# every legalisation.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
source flow/npc_pairs.tcl

set hook [file join $::env(PNR_HOOKS) $::env(STEP).tcl]
if {[file exists $hook]} {
  source $hook
}
