# CORE SOURCE

set core_source samp_a
set core_setup_uncertainty 0.271
set if_output_max 4.5

source [file join [file dirname [info script]] sfb_functional.tcl]
