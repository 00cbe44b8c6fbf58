# A trial of the build record's key: the release's synthesis script, run unchanged on a
# trial's copy of the sources and constraints, with the operators built after a build
# record (synthesize -like) and the trial's own options added, writing afterwards the
# record of the trial's build, whose key fields show which operators kept their keys.
rename synthesize synthesize_as_written
proc synthesize {args} {
  synthesize_as_written {*}$args {*}$::env(SYNTH_TRIAL_OPTIONS) -like $::env(SYNTH_BUILD_RECORD)
}
source [file join [file dirname [info script]] synth.tcl]
report_choices > $env(SYNTH_TRIAL_RECORD)
