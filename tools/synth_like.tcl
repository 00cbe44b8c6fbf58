# The release's synthesis script, run unchanged, with one option added to its build: the
# operators are built as the release's synthesis built them (its report_choices record),
# where they are the same and lead to the same registers and ports. A revision's netlist
# then keeps the release's arithmetic, and its proof against the edited layout pairs like
# cells with like.
rename synthesize synthesize_as_written
proc synthesize {args} {
  synthesize_as_written {*}$args -like $::env(SYNTH_BUILD_RECORD)
}
source [file join [file dirname [info script]] synth.tcl]
