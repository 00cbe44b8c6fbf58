# LIBRARIES

# The slow standard-cell view goes first because it sets the time unit.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
set_dont_use $env(DONT_USE)

# SOURCES

set_thread_count $env(SYNTH_THREADS)
set_flatten_separator .
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters $env(SYNTH_SOURCES)

# REGISTERS

# Registers stay as written, constant and duplicate ones too, so that the scan swap,
# the synchroniser exclusions and the register-level checks find every one by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# BUILD

# The inner stages beside the netlist guide the equivalence check and leave the netlist
# as it is.
synthesize -stages [file join [file dirname $env(SYNTH_NETLIST)] stages]
report_results > $env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage > $env(SYNTH_REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/synth_paths.rpt
write_netlist -flat $env(SYNTH_NETLIST)
