# CORE SOURCE

set core_source samp_b
set core_setup_uncertainty 0.326
set if_output_max 5.4

source [file join [file dirname [info script]] sfb_functional.tcl]
