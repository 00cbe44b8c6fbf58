# The release's synthesis, run again with its script unchanged, followed by the record of
# how its operators were built and which polarity its registers took. A later synthesis
# of a revision reads that record to build its operators the same way (synth_like.tcl).
source [file join [file dirname [info script]] synth.tcl]
report_choices > $env(SYNTH_BUILD_RECORD)
