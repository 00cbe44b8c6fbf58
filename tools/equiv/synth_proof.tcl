# A netlist that only carries a proof between two RTL texts (make equiv-revision1): the
# release's register settings, and the release's constraints where PROOF_SDC names them
# (a unit alone has none and is built for area). It is no design netlist and goes
# nowhere else. PROOF_BLACKBOX names modules left as boxes, which the references leave
# as boxes too.

foreach lib $env(PROOF_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
set_dont_use $env(DONT_USE)

set_thread_count $env(PROOF_THREADS)
set_flatten_separator .
set options {}
foreach assignment $env(PROOF_PARAMETERS) {
  lappend options -parameter $assignment
}
foreach module $env(PROOF_BLACKBOX) {
  lappend options -blackbox $module
}
read_rtl -top $env(PROOF_TOP) {*}$options $env(PROOF_SOURCES)

# Every register under its own name and polarity, as in the release's script, so that
# the registers of both references pair with the netlist's by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Run EQ3 built the whole design to the release's clocks (its two whole-design jobs took
# 677 and 668 s at 4 threads); one job on an area build took 491 s.
if {[info exists env(PROOF_SDC)] && $env(PROOF_SDC) ne ""} {
  read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(PROOF_SDC)
}

synthesize -stages [file join [file dirname $env(PROOF_NETLIST)] stages]
write_netlist -flat $env(PROOF_NETLIST)
